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

# No [frozen]. The top keeps its 1.1 layout, and its final DEF comes out of
# the 1.2 stages byte-equal to 1.1's. [frozen] judges a fix or an ECO against
# its start, and there is no change here to judge. With the 1.1 final top as
# its start, the command stopped with "frozen.start is the final layout
# itself" (runs 56 and 57). make r12-check-top-kept records the kept layout:
# the final DEF equals 1.1's, and the netlist has the same instances and
# connections (specification, section "Release 1.2").
