# ============================================================================
# yice_top_1v3.toml  --  sign-off of the top, release 1.3
# ============================================================================
include = ["signoff/yice_top.limits.toml", "signoff/yice_top.common.toml"]
name    = "yice_top-1v3"
design  = "r13/yice_top.json"

# The constraints of 1.1, unchanged in 1.2 and 1.3
[[mode]]
name = "func"
sdc  = ["build/r13/src/constraints/yice_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/r13/src/constraints/yice_top.shift.sdc"]

# equiv compares the final netlist with the top's synthesis of 1.2, which
# the spares do not change.
[files]
synth = "build/r12/flow/yice_top/1_synth.v"
def   = "build/r13/flow/yice_top/7_final.def"
gds   = "build/r13/flow/yice_top/7_final.gds"

[[macro]]
name   = "yice_chan"
lef    = "build/r13/flow/yice_chan/yice_chan.lef"
gds    = "build/r13/flow/yice_chan/7_final.gds"
lib    = { slow = "build/r13/flow/yice_chan/yice_chan_ss.lib", typical = "build/r13/flow/yice_chan/yice_chan_tt.lib", fast = "build/r13/flow/yice_chan/yice_chan_ff.lib" }
report = "build/signoff/yice_chan-1v3/report.json"

# The bench's other runs: the sign-off bench takes twelve runs, and the skip
# runs stand among those twelve.
[[extra_bench]]
top       = "yice_tb"
timescale = "1ns/1ps"
files     = [
    "model/yice_pll_ctl.sv",
    "build/r13/src/tb/yice_ref.sv",
    "build/r13/src/tb/yice_tb.sv",
]
plusargs  = ["+test=idle", "+test=reset_fft", "+test=gate", "+test=restart", "+test=skip_twice", "+test=lag_three", "+test=hinit_min", "+test=skip_unseen"]

# The 1.2 final layout is the start, as for the partition.
[frozen]
start  = "build/r12/flow/yice_top/7_final.def"
keep   = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
except = ["spare_*"]
reason = "release 1.3 adds spare groups for later metal-only fixes, every input on the group's tie cell and every output open; filler is removed for them and inserted again"
