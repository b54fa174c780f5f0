# ============================================================================
# yice_chan.toml  --  sign-off configuration of the partition, release 1.0
# ============================================================================
include = ["signoff/yice_chan.limits.toml", "signoff/yice_chan.common.toml"]
design  = "designs/yice_chan.json"

[[mode]]
name = "func"
sdc  = ["constraints/yice_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yice_chan.shift.sdc"]

[files]
synth = "build/flow/yice_chan/1_synth.v"
def   = "build/flow/yice_chan/7_final.def"
gds   = "build/flow/yice_chan/7_final.gds"

# The partition's own ports, which the top's bench cannot reach: busy after
# initialization and after a released buffer, and one credit per full buffer
[[extra_bench]]
top      = "chan_busy_tb"
files    = ["tests/chan_busy_tb.sv"]
plusargs = ["+test=busy"]
