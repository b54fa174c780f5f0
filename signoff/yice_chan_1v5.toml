# ============================================================================
# yice_chan_1v5.toml  --  sign-off of the partition, release 1.5
# ============================================================================
include = ["signoff/yice_chan.limits.toml", "signoff/yice_chan.common.toml"]
name    = "yice_chan-1v5"
design  = "r15/yice_chan.json"

[[mode]]
name = "func"
sdc  = ["build/r15/src/constraints/yice_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/r15/src/constraints/yice_chan.shift.sdc"]

# A new layout from the 1.5 RTL. equiv compares its final netlist, spares
# aside, with the synthesis of 1.5.
[files]
synth = "build/r15/flow/yice_chan/1_synth.v"
def   = "build/r15/flow/yice_chan/7_final.def"
gds   = "build/r15/flow/yice_chan/7_final.gds"

[[extra_bench]]
top      = "chan_busy_tb"
files    = ["build/r15/src/tests/chan_busy_tb.sv"]
plusargs = ["+test=busy"]

