# ============================================================================
# yice_chan_1v3.toml  --  sign-off of the partition, release 1.3
# ============================================================================
include = ["signoff/yice_chan.limits.toml", "signoff/yice_chan.common.toml"]
name    = "yice_chan-1v3"
design  = "r13/yice_chan.json"

# The constraints of 1.1, unchanged in 1.2 and 1.3
[[mode]]
name = "func"
sdc  = ["build/r13/src/constraints/yice_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/r13/src/constraints/yice_chan.shift.sdc"]

# equiv compares the final netlist with the synthesis of 1.2, which the
# spares do not change.
[files]
synth = "build/r12/flow/yice_chan/1_synth.v"
def   = "build/r13/flow/yice_chan/7_final.def"
gds   = "build/r13/flow/yice_chan/7_final.gds"

[[extra_bench]]
top      = "chan_busy_tb"
files    = ["build/r13/src/tests/chan_busy_tb.sv"]
plusargs = ["+test=busy"]

# The bench's other runs: the sign-off bench takes twelve runs, and the skip
# runs stand among those twelve.
[[extra_bench]]
top       = "yice_tb"
timescale = "1ns/1ps"
files     = [
    "model/yice_pll_ctl.sv",
    "build/r13/src/rtl/yice_sync.sv",
    "build/r13/src/rtl/yice_rst_sync.sv",
    "build/r13/src/rtl/yice_icg.sv",
    "build/r13/src/rtl/yice_clk_mux.sv",
    "build/r13/src/rtl/yice_pll_seq.sv",
    "build/r13/src/rtl/yice_clk_ctrl.sv",
    "build/r13/src/rtl/yice_fft_rx.sv",
    "build/r13/src/rtl/yice_in_fifo.sv",
    "build/r13/src/rtl/yice_cfg.sv",
    "build/r13/src/rtl/yice_smp_dist.sv",
    "build/r13/src/rtl/yice_station.sv",
    "build/r13/src/rtl/yice_port_ctrl.sv",
    "model/yice_pll.sv",
    "build/r13/src/rtl/yice_top.sv",
    "build/r13/src/tb/yice_ref.sv",
    "build/r13/src/tb/yice_tb.sv",
]
plusargs  = ["+test=idle +clock=core", "+test=reset_fft +clock=core", "+test=gate +clock=core", "+test=restart +clock=core", "+test=skip_twice +clock=core", "+test=lag_three +clock=core", "+test=hinit_min +clock=core", "+test=skip_unseen +clock=core"]

# The 1.2 final layout is the start. The ECO adds the spare groups, whose
# cells are named spare_*, takes the filler out and puts it back. No cell of
# 1.2 is moved, resized or removed. The spare flip-flops count as added
# registers in the clock tree item, although their clock pins stand on tie
# cells, so the spares are listed by their prefix.
[frozen]
start  = "build/r12/flow/yice_chan/7_final.def"
keep   = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
except = ["spare_*"]
reason = "release 1.3 adds spare groups for later metal-only fixes, every input on the group's tie cell and every output open; filler is removed for them and inserted again"
