# ============================================================================
# yice_top_1v2.toml  --  sign-off of the top, release 1.2
# ============================================================================
include = ["signoff/yice_top.limits.toml", "signoff/yice_top.common.toml"]
name    = "yice_top-1v2"
design  = "r12/yice_top.json"

# The constraints of 1.1, unchanged in 1.2
[[mode]]
name = "func"
sdc  = ["build/r12/src/constraints/yice_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/r12/src/constraints/yice_top.shift.sdc"]

# The top keeps its 1.1 layout; equiv compares it with the top's synthesis of
# 1.2, whose sources differ from 1.1 only inside the partition.
[files]
synth = "build/r12/flow/yice_top/1_synth.v"
def   = "build/r12/flow/yice_top/7_final.def"
gds   = "build/r12/flow/yice_top/7_final.gds"

[[macro]]
name   = "yice_chan"
lef    = "build/r12/flow/yice_chan/yice_chan.lef"
gds    = "build/r12/flow/yice_chan/7_final.gds"
lib    = { slow = "build/r12/flow/yice_chan/yice_chan_ss.lib", typical = "build/r12/flow/yice_chan/yice_chan_tt.lib", fast = "build/r12/flow/yice_chan/yice_chan_ff.lib" }
report = "build/signoff/yice_chan-1v2/report.json"

# The bench's other runs: the sign-off bench takes twelve runs, and the skip
# runs stand among those twelve.
[[extra_bench]]
top       = "yice_tb"
timescale = "1ns/1ps"
files     = [
    "model/yice_pll_ctl.sv",
    "build/r12/src/tb/yice_ref.sv",
    "build/r12/src/tb/yice_tb.sv",
]
plusargs  = ["+test=idle", "+test=reset_fft", "+test=gate", "+test=restart", "+test=skip_twice", "+test=lag_three", "+test=hinit_min", "+test=skip_unseen"]

# The 1.1 final layout of the top is the start, read with the views of the
# 1.2 partition, whose pins and obstructions equal those of 1.1.
[frozen]
start  = "build/eco/flow/yice_top/7_final.def"
keep   = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
reason = "release 1.2 lays out the partition again and keeps the top's 1.1 layout"
