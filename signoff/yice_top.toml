# ============================================================================
# yice_top.toml  --  sign-off configuration of the top, release 1.0
# ============================================================================
include = ["signoff/yice_top.limits.toml", "signoff/yice_top.common.toml"]
design  = "design.json"

[[mode]]
name = "func"
sdc  = ["constraints/yice_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yice_top.shift.sdc"]

[files]
synth = "build/flow/yice_top/1_synth.v"
def   = "build/flow/yice_top/7_final.def"
gds   = "build/flow/yice_top/7_final.gds"

[[macro]]
name = "yice_chan"
lef  = "build/flow/yice_chan/yice_chan.lef"
gds  = "build/flow/yice_chan/7_final.gds"
lib  = { slow = "build/flow/yice_chan/yice_chan_ss.lib", typical = "build/flow/yice_chan/yice_chan_tt.lib", fast = "build/flow/yice_chan/yice_chan_ff.lib" }
