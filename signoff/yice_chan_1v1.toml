# ============================================================================
# yice_chan_1v1.toml  --  sign-off of the partition, release 1.1 ECO
# ============================================================================
include = ["signoff/yice_chan.limits.toml", "signoff/yice_chan.common.toml"]
name    = "yice_chan-1v1"
design  = "eco/yice_chan.json"

# The constraints of 1.1, a patched copy
[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/yice_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/yice_chan.shift.sdc"]

# equiv compares the ECO's final netlist with the 1.1 RTL resynthesized.
[files]
synth = "build/eco/flow/yice_chan/1_synth.v"
def   = "build/eco/flow/yice_chan/7_final.def"
gds   = "build/eco/flow/yice_chan/7_final.gds"

[[extra_bench]]
top      = "chan_busy_tb"
files    = ["build/eco/src/tests/chan_busy_tb.sv"]
plusargs = ["+test=busy"]

# The bench's other runs: the sign-off bench takes twelve runs, and the skip
# runs stand among those twelve.
[[extra_bench]]
top       = "yice_tb"
timescale = "1ns/1ps"
files     = [
    "model/yice_pll_ctl.sv",
    "build/eco/src/rtl/yice_sync.sv",
    "build/eco/src/rtl/yice_rst_sync.sv",
    "build/eco/src/rtl/yice_icg.sv",
    "build/eco/src/rtl/yice_clk_mux.sv",
    "build/eco/src/rtl/yice_pll_seq.sv",
    "build/eco/src/rtl/yice_clk_ctrl.sv",
    "build/eco/src/rtl/yice_fft_rx.sv",
    "build/eco/src/rtl/yice_in_fifo.sv",
    "build/eco/src/rtl/yice_cfg.sv",
    "build/eco/src/rtl/yice_smp_dist.sv",
    "build/eco/src/rtl/yice_station.sv",
    "build/eco/src/rtl/yice_port_ctrl.sv",
    "model/yice_pll.sv",
    "build/eco/src/rtl/yice_top.sv",
    "build/eco/src/tb/yice_ref.sv",
    "build/eco/src/tb/yice_tb.sv",
]
plusargs  = ["+test=idle +clock=core", "+test=reset_fft +clock=core", "+test=gate +clock=core", "+test=restart +clock=core", "+test=skip_twice +clock=core", "+test=lag_three +clock=core", "+test=hinit_min +clock=core", "+test=skip_unseen +clock=core"]

# The 1.0 final layout is the start. The ECO adds cells named eco11_*, the
# three new registers of the sequencer and the debit pin, and takes the
# filler out and puts it back. No cell of 1.0 is moved, resized or removed,
# and added cells change no kept item but the clock tree's sinks, so only
# the new registers and the pin are listed.
[frozen]
start  = "build/flow/yice_chan/7_final.def"
keep   = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
except = ["u_seq.sym_start*", "u_seq.in_step*", "u_seq.debit*", "debit"]
reason = "release 1.1 adds the skip of the sequencer and its debit output as a functional ECO; filler is removed for the new cells and inserted again"
