# ============================================================================
# yice_top_1v1.toml  --  sign-off of the top, release 1.1 ECO
# ============================================================================
include = ["signoff/yice_top.limits.toml", "signoff/yice_top.common.toml"]
name    = "yice_top-1v1"
design  = "eco/yice_top.json"

# The constraints of 1.1, a patched copy
[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/yice_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/yice_top.shift.sdc"]

# equiv compares the ECO's final netlist with the 1.1 RTL resynthesized.
[files]
synth = "build/eco/flow/yice_top/1_synth.v"
def   = "build/eco/flow/yice_top/7_final.def"
gds   = "build/eco/flow/yice_top/7_final.gds"

[[macro]]
name   = "yice_chan"
lef    = "build/eco/flow/yice_chan/yice_chan.lef"
gds    = "build/eco/flow/yice_chan/7_final.gds"
lib    = { slow = "build/eco/flow/yice_chan/yice_chan_ss.lib", typical = "build/eco/flow/yice_chan/yice_chan_tt.lib", fast = "build/eco/flow/yice_chan/yice_chan_ff.lib" }
report = "build/signoff/yice_chan-1v1/report.json"

# The bench's other runs: the sign-off bench takes twelve runs, and the skip
# runs stand among those twelve.
[[extra_bench]]
top       = "yice_tb"
timescale = "1ns/1ps"
files     = [
    "model/yice_pll_ctl.sv",
    "build/eco/src/tb/yice_ref.sv",
    "build/eco/src/tb/yice_tb.sv",
]
plusargs  = ["+test=idle", "+test=reset_fft", "+test=gate", "+test=restart", "+test=skip_twice", "+test=lag_three", "+test=hinit_min", "+test=skip_unseen"]

# The 1.0 final layout is the start. The ECO adds cells named eco11_* and
# the debit stations' registers, and takes the filler out and puts it back.
# No cell of 1.0 is moved, resized or removed, and added cells change no kept
# item but the clock tree's sinks, so only the new registers are listed.
[frozen]
start  = "build/flow/yice_top/7_final.def"
keep   = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
except = ["g_spine*.u_llr_mid.control_out*2*", "g_spine*.u_llr_end.control_out*2*"]
reason = "release 1.1 carries each partition's debit up the spine and takes it off the port's credit count as a functional ECO; filler is removed for the new cells and inserted again"
