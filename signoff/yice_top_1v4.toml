# ============================================================================
# yice_top_1v4.toml  --  sign-off of the top, release 1.4
# ============================================================================
include = ["signoff/yice_top.limits.toml", "signoff/yice_top.common.toml"]
name    = "yice_top-1v4"
design  = "r14/yice_top.json"

# The constraints of 1.1, unchanged since
[[mode]]
name = "func"
sdc  = ["build/r14/src/constraints/yice_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/r14/src/constraints/yice_top.shift.sdc"]

# equiv compares the final netlist with the top's synthesis of the 1.4 RTL.
[files]
synth = "build/r14/flow/yice_top/1_synth.v"
def   = "build/r14/flow/yice_top/7_final.def"
gds   = "build/r14/flow/yice_top/7_final.gds"

# The partition of 1.3, with its 1.3 views and sign-off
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
    "build/r14/src/tb/yice_ref.sv",
    "build/r14/src/tb/yice_tb.sv",
]
plusargs  = ["+test=idle", "+test=reset_fft", "+test=gate", "+test=restart", "+test=skip_twice", "+test=lag_three", "+test=hinit_min", "+test=skip_unseen"]

# A metal-only change on the 1.3 final top: the same cells in the same
# places, filler too.
[frozen]
start  = "build/r13/flow/yice_top/7_final.def"
keep   = ["outline", "ports", "pins", "pin_order", "base_layers", "clock_tree"]
except = [
    "spare_g26_flop0", "spare_g27_flop1", "spare_g28_flop0",
    "spare_g30_flop0", "spare_g32_flop0", "spare_g32_flop1",
    "spare_g35_flop0", "spare_g36_flop1", "spare_g37_flop1",
    "spare_g34_flop0", "spare_g34_flop1", "spare_g40_flop1",
]
reason = "the twelve spare flip-flops of the skip hold-off (three at each decision port) leave their tie cells for the port's ungated core-clock leaf, so each is a new sink of the 1.3 tree, whose buffers and other sinks are unchanged"
