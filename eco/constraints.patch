Release 1.1 constraint change against release 1.0: the partition's new
output debit joins the spine outputs, with their budgets. eco/release.mk
applies it to a copy of constraints/.

diff --git a/constraints/yice_chan.func.sdc b/constraints/yice_chan.func.sdc
--- a/constraints/yice_chan.func.sdc
+++ b/constraints/yice_chan.func.sdc
@@ -49,7 +49,7 @@
 set output_budget 390
 
 set spine_inputs [get_ports {rst_n smp_* dec_* cfg_* scan_in[*]}]
-set spine_outputs [get_ports {llr_* credit busy scan_out[*]}]
+set spine_outputs [get_ports {llr_* credit debit busy scan_out[*]}]
 
 set_input_delay {*}$spine -max $input_budget $spine_inputs
 set_input_delay {*}$spine -min 0 $spine_inputs
diff --git a/constraints/yice_chan.shift.sdc b/constraints/yice_chan.shift.sdc
--- a/constraints/yice_chan.shift.sdc
+++ b/constraints/yice_chan.shift.sdc
@@ -45,7 +45,7 @@
 set output_budget 4000
 
 set spine_inputs [get_ports {rst_n smp_* dec_* cfg_* scan_in[*]}]
-set spine_outputs [get_ports {llr_* credit busy scan_out[*]}]
+set spine_outputs [get_ports {llr_* credit debit busy scan_out[*]}]
 
 set_input_delay {*}$spine -max $input_budget $spine_inputs
 set_input_delay {*}$spine -min 0 $spine_inputs
