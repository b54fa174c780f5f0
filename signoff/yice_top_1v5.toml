# ============================================================================
# yice_top_1v5.toml  --  sign-off of the top, release 1.5
# ============================================================================
include = ["signoff/yice_top.limits.toml", "signoff/yice_top.common.toml"]
name    = "yice_top-1v5"
design  = "r15/yice_top.json"

[[mode]]
name = "func"
sdc  = ["build/r15/src/constraints/yice_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/r15/src/constraints/yice_top.shift.sdc"]

# A new layout from the 1.5 RTL. equiv compares its final netlist, spares
# aside, with the top's synthesis of 1.5.
[files]
synth = "build/r15/flow/yice_top/1_synth.v"
def   = "build/r15/flow/yice_top/7_final.def"
gds   = "build/r15/flow/yice_top/7_final.gds"

[[macro]]
name   = "yice_chan"
lef    = "build/r15/flow/yice_chan/yice_chan.lef"
gds    = "build/r15/flow/yice_chan/7_final.gds"
lib    = { slow = "build/r15/flow/yice_chan/yice_chan_ss.lib", typical = "build/r15/flow/yice_chan/yice_chan_tt.lib", fast = "build/r15/flow/yice_chan/yice_chan_ff.lib" }
report = "build/signoff/yice_chan-1v5/report.json"

