# ============================================================================
# yice_top.toml  --  sign-off configuration of the top level
# ============================================================================
include = "signoff/yice_top.limits.toml"
design  = "design.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "yice_pll"
lef   = "views/yice_pll.lef"
lib   = { slow = "views/yice_pll_ss.lib", typical = "views/yice_pll_tt.lib", fast = "views/yice_pll_ff.lib" }
model = ["model/yice_pll_ctl.sv", "model/yice_pll.sv"]

[files]
synth = "build/flow/yice_top/1_synth.v"
def   = "build/flow/yice_top/7_final.def"
gds   = "build/flow/yice_top/7_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/yice_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/yice_top.shift.sdc"]

[[macro]]
name = "yice_chan"
lef  = "build/flow/yice_chan/yice_chan.lef"
gds  = "build/flow/yice_chan/7_final.gds"
lib  = { slow = "build/flow/yice_chan/yice_chan_ss.lib", typical = "build/flow/yice_chan/yice_chan_tt.lib", fast = "build/flow/yice_chan/yice_chan_ff.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# Bump pads of 16 um, 50 um apart on each rail, each taken as points every
# 3 um along the M9 straps under it, and one more column of pads on the
# edge strap of the rail that would stop 30 um short of the die edge. Over
# the PLL, where the core straps stop, a VDDPLL pad and a ground pad land
# on the PLL's own straps.
[power]
sources.VDD = [
    ["M9", 8.5, 19], ["M9", 8.5, 22], ["M9", 8.5, 25], ["M9", 8.5, 28], ["M9", 8.5, 31],
    ["M9", 12.5, 19], ["M9", 12.5, 22], ["M9", 12.5, 25], ["M9", 12.5, 28], ["M9", 12.5, 31],
    ["M9", 16.5, 19], ["M9", 16.5, 22], ["M9", 16.5, 25], ["M9", 16.5, 28], ["M9", 16.5, 31],
    ["M9", 8.5, 69], ["M9", 8.5, 72], ["M9", 8.5, 75], ["M9", 8.5, 78], ["M9", 8.5, 81],
    ["M9", 12.5, 69], ["M9", 12.5, 72], ["M9", 12.5, 75], ["M9", 12.5, 78], ["M9", 12.5, 81],
    ["M9", 16.5, 69], ["M9", 16.5, 72], ["M9", 16.5, 75], ["M9", 16.5, 78], ["M9", 16.5, 81],
    ["M9", 8.5, 119], ["M9", 8.5, 122], ["M9", 8.5, 125], ["M9", 8.5, 128], ["M9", 8.5, 131],
    ["M9", 12.5, 119], ["M9", 12.5, 122], ["M9", 12.5, 125], ["M9", 12.5, 128], ["M9", 12.5, 131],
    ["M9", 16.5, 119], ["M9", 16.5, 122], ["M9", 16.5, 125], ["M9", 16.5, 128], ["M9", 16.5, 131],
    ["M9", 8.5, 169], ["M9", 8.5, 172], ["M9", 8.5, 175], ["M9", 8.5, 178], ["M9", 8.5, 181],
    ["M9", 12.5, 169], ["M9", 12.5, 172], ["M9", 12.5, 175], ["M9", 12.5, 178], ["M9", 12.5, 181],
    ["M9", 16.5, 169], ["M9", 16.5, 172], ["M9", 16.5, 175], ["M9", 16.5, 178], ["M9", 16.5, 181],
    ["M9", 8.5, 219], ["M9", 8.5, 222], ["M9", 8.5, 225], ["M9", 8.5, 228], ["M9", 8.5, 231],
    ["M9", 12.5, 219], ["M9", 12.5, 222], ["M9", 12.5, 225], ["M9", 12.5, 228], ["M9", 12.5, 231],
    ["M9", 16.5, 219], ["M9", 16.5, 222], ["M9", 16.5, 225], ["M9", 16.5, 228], ["M9", 16.5, 231],
    ["M9", 8.5, 269], ["M9", 8.5, 272], ["M9", 8.5, 275], ["M9", 8.5, 278], ["M9", 8.5, 281],
    ["M9", 12.5, 269], ["M9", 12.5, 272], ["M9", 12.5, 275], ["M9", 12.5, 278], ["M9", 12.5, 281],
    ["M9", 16.5, 269], ["M9", 16.5, 272], ["M9", 16.5, 275], ["M9", 16.5, 278], ["M9", 16.5, 281],
    ["M9", 8.5, 319], ["M9", 8.5, 322], ["M9", 8.5, 325], ["M9", 8.5, 328], ["M9", 8.5, 331],
    ["M9", 12.5, 319], ["M9", 12.5, 322], ["M9", 12.5, 325], ["M9", 12.5, 328], ["M9", 12.5, 331],
    ["M9", 16.5, 319], ["M9", 16.5, 322], ["M9", 16.5, 325], ["M9", 16.5, 328], ["M9", 16.5, 331],
    ["M9", 8.5, 369], ["M9", 8.5, 372], ["M9", 8.5, 375], ["M9", 8.5, 378], ["M9", 8.5, 381],
    ["M9", 12.5, 369], ["M9", 12.5, 372], ["M9", 12.5, 375], ["M9", 12.5, 378], ["M9", 12.5, 381],
    ["M9", 16.5, 369], ["M9", 16.5, 372], ["M9", 16.5, 375], ["M9", 16.5, 378], ["M9", 16.5, 381],
    ["M9", 8.5, 419], ["M9", 8.5, 422], ["M9", 8.5, 425], ["M9", 8.5, 428], ["M9", 8.5, 431],
    ["M9", 12.5, 419], ["M9", 12.5, 422], ["M9", 12.5, 425], ["M9", 12.5, 428], ["M9", 12.5, 431],
    ["M9", 16.5, 419], ["M9", 16.5, 422], ["M9", 16.5, 425], ["M9", 16.5, 428], ["M9", 16.5, 431],
    ["M9", 58.5, 19], ["M9", 58.5, 22], ["M9", 58.5, 25], ["M9", 58.5, 28], ["M9", 58.5, 31],
    ["M9", 62.5, 19], ["M9", 62.5, 22], ["M9", 62.5, 25], ["M9", 62.5, 28], ["M9", 62.5, 31],
    ["M9", 66.5, 19], ["M9", 66.5, 22], ["M9", 66.5, 25], ["M9", 66.5, 28], ["M9", 66.5, 31],
    ["M9", 58.5, 69], ["M9", 58.5, 72], ["M9", 58.5, 75], ["M9", 58.5, 78], ["M9", 58.5, 81],
    ["M9", 62.5, 69], ["M9", 62.5, 72], ["M9", 62.5, 75], ["M9", 62.5, 78], ["M9", 62.5, 81],
    ["M9", 66.5, 69], ["M9", 66.5, 72], ["M9", 66.5, 75], ["M9", 66.5, 78], ["M9", 66.5, 81],
    ["M9", 58.5, 119], ["M9", 58.5, 122], ["M9", 58.5, 125], ["M9", 58.5, 128], ["M9", 58.5, 131],
    ["M9", 62.5, 119], ["M9", 62.5, 122], ["M9", 62.5, 125], ["M9", 62.5, 128], ["M9", 62.5, 131],
    ["M9", 66.5, 119], ["M9", 66.5, 122], ["M9", 66.5, 125], ["M9", 66.5, 128], ["M9", 66.5, 131],
    ["M9", 58.5, 169], ["M9", 58.5, 172], ["M9", 58.5, 175], ["M9", 58.5, 178], ["M9", 58.5, 181],
    ["M9", 62.5, 169], ["M9", 62.5, 172], ["M9", 62.5, 175], ["M9", 62.5, 178], ["M9", 62.5, 181],
    ["M9", 66.5, 169], ["M9", 66.5, 172], ["M9", 66.5, 175], ["M9", 66.5, 178], ["M9", 66.5, 181],
    ["M9", 58.5, 219], ["M9", 58.5, 222], ["M9", 58.5, 225], ["M9", 58.5, 228], ["M9", 58.5, 231],
    ["M9", 62.5, 219], ["M9", 62.5, 222], ["M9", 62.5, 225], ["M9", 62.5, 228], ["M9", 62.5, 231],
    ["M9", 66.5, 219], ["M9", 66.5, 222], ["M9", 66.5, 225], ["M9", 66.5, 228], ["M9", 66.5, 231],
    ["M9", 58.5, 269], ["M9", 58.5, 272], ["M9", 58.5, 275], ["M9", 58.5, 278], ["M9", 58.5, 281],
    ["M9", 62.5, 269], ["M9", 62.5, 272], ["M9", 62.5, 275], ["M9", 62.5, 278], ["M9", 62.5, 281],
    ["M9", 66.5, 269], ["M9", 66.5, 272], ["M9", 66.5, 275], ["M9", 66.5, 278], ["M9", 66.5, 281],
    ["M9", 58.5, 319], ["M9", 58.5, 322], ["M9", 58.5, 325], ["M9", 58.5, 328], ["M9", 58.5, 331],
    ["M9", 62.5, 319], ["M9", 62.5, 322], ["M9", 62.5, 325], ["M9", 62.5, 328], ["M9", 62.5, 331],
    ["M9", 66.5, 319], ["M9", 66.5, 322], ["M9", 66.5, 325], ["M9", 66.5, 328], ["M9", 66.5, 331],
    ["M9", 58.5, 369], ["M9", 58.5, 372], ["M9", 58.5, 375], ["M9", 58.5, 378], ["M9", 58.5, 381],
    ["M9", 62.5, 369], ["M9", 62.5, 372], ["M9", 62.5, 375], ["M9", 62.5, 378], ["M9", 62.5, 381],
    ["M9", 66.5, 369], ["M9", 66.5, 372], ["M9", 66.5, 375], ["M9", 66.5, 378], ["M9", 66.5, 381],
    ["M9", 58.5, 419], ["M9", 58.5, 422], ["M9", 58.5, 425], ["M9", 58.5, 428], ["M9", 58.5, 431],
    ["M9", 62.5, 419], ["M9", 62.5, 422], ["M9", 62.5, 425], ["M9", 62.5, 428], ["M9", 62.5, 431],
    ["M9", 66.5, 419], ["M9", 66.5, 422], ["M9", 66.5, 425], ["M9", 66.5, 428], ["M9", 66.5, 431],
    ["M9", 108.5, 19], ["M9", 108.5, 22], ["M9", 108.5, 25], ["M9", 108.5, 28], ["M9", 108.5, 31],
    ["M9", 112.5, 19], ["M9", 112.5, 22], ["M9", 112.5, 25], ["M9", 112.5, 28], ["M9", 112.5, 31],
    ["M9", 116.5, 19], ["M9", 116.5, 22], ["M9", 116.5, 25], ["M9", 116.5, 28], ["M9", 116.5, 31],
    ["M9", 108.5, 69], ["M9", 108.5, 72], ["M9", 108.5, 75], ["M9", 108.5, 78], ["M9", 108.5, 81],
    ["M9", 112.5, 69], ["M9", 112.5, 72], ["M9", 112.5, 75], ["M9", 112.5, 78], ["M9", 112.5, 81],
    ["M9", 116.5, 69], ["M9", 116.5, 72], ["M9", 116.5, 75], ["M9", 116.5, 78], ["M9", 116.5, 81],
    ["M9", 108.5, 119], ["M9", 108.5, 122], ["M9", 108.5, 125], ["M9", 108.5, 128], ["M9", 108.5, 131],
    ["M9", 112.5, 119], ["M9", 112.5, 122], ["M9", 112.5, 125], ["M9", 112.5, 128], ["M9", 112.5, 131],
    ["M9", 116.5, 119], ["M9", 116.5, 122], ["M9", 116.5, 125], ["M9", 116.5, 128], ["M9", 116.5, 131],
    ["M9", 108.5, 169], ["M9", 108.5, 172], ["M9", 108.5, 175], ["M9", 108.5, 178], ["M9", 108.5, 181],
    ["M9", 112.5, 169], ["M9", 112.5, 172], ["M9", 112.5, 175], ["M9", 112.5, 178], ["M9", 112.5, 181],
    ["M9", 116.5, 169], ["M9", 116.5, 172], ["M9", 116.5, 175], ["M9", 116.5, 178], ["M9", 116.5, 181],
    ["M9", 108.5, 219], ["M9", 108.5, 222], ["M9", 108.5, 225], ["M9", 108.5, 228], ["M9", 108.5, 231],
    ["M9", 112.5, 219], ["M9", 112.5, 222], ["M9", 112.5, 225], ["M9", 112.5, 228], ["M9", 112.5, 231],
    ["M9", 116.5, 219], ["M9", 116.5, 222], ["M9", 116.5, 225], ["M9", 116.5, 228], ["M9", 116.5, 231],
    ["M9", 108.5, 269], ["M9", 108.5, 272], ["M9", 108.5, 275], ["M9", 108.5, 278], ["M9", 108.5, 281],
    ["M9", 112.5, 269], ["M9", 112.5, 272], ["M9", 112.5, 275], ["M9", 112.5, 278], ["M9", 112.5, 281],
    ["M9", 116.5, 269], ["M9", 116.5, 272], ["M9", 116.5, 275], ["M9", 116.5, 278], ["M9", 116.5, 281],
    ["M9", 108.5, 319], ["M9", 108.5, 322], ["M9", 108.5, 325], ["M9", 108.5, 328], ["M9", 108.5, 331],
    ["M9", 112.5, 319], ["M9", 112.5, 322], ["M9", 112.5, 325], ["M9", 112.5, 328], ["M9", 112.5, 331],
    ["M9", 116.5, 319], ["M9", 116.5, 322], ["M9", 116.5, 325], ["M9", 116.5, 328], ["M9", 116.5, 331],
    ["M9", 108.5, 369], ["M9", 108.5, 372], ["M9", 108.5, 375], ["M9", 108.5, 378], ["M9", 108.5, 381],
    ["M9", 112.5, 369], ["M9", 112.5, 372], ["M9", 112.5, 375], ["M9", 112.5, 378], ["M9", 112.5, 381],
    ["M9", 116.5, 369], ["M9", 116.5, 372], ["M9", 116.5, 375], ["M9", 116.5, 378], ["M9", 116.5, 381],
    ["M9", 108.5, 419], ["M9", 108.5, 422], ["M9", 108.5, 425], ["M9", 108.5, 428], ["M9", 108.5, 431],
    ["M9", 112.5, 419], ["M9", 112.5, 422], ["M9", 112.5, 425], ["M9", 112.5, 428], ["M9", 112.5, 431],
    ["M9", 116.5, 419], ["M9", 116.5, 422], ["M9", 116.5, 425], ["M9", 116.5, 428], ["M9", 116.5, 431],
    ["M9", 158.5, 19], ["M9", 158.5, 22], ["M9", 158.5, 25], ["M9", 158.5, 28], ["M9", 158.5, 31],
    ["M9", 162.5, 19], ["M9", 162.5, 22], ["M9", 162.5, 25], ["M9", 162.5, 28], ["M9", 162.5, 31],
    ["M9", 166.5, 19], ["M9", 166.5, 22], ["M9", 166.5, 25], ["M9", 166.5, 28], ["M9", 166.5, 31],
    ["M9", 158.5, 69], ["M9", 158.5, 72], ["M9", 158.5, 75], ["M9", 158.5, 78], ["M9", 158.5, 81],
    ["M9", 162.5, 69], ["M9", 162.5, 72], ["M9", 162.5, 75], ["M9", 162.5, 78], ["M9", 162.5, 81],
    ["M9", 166.5, 69], ["M9", 166.5, 72], ["M9", 166.5, 75], ["M9", 166.5, 78], ["M9", 166.5, 81],
    ["M9", 158.5, 119], ["M9", 158.5, 122], ["M9", 158.5, 125], ["M9", 158.5, 128], ["M9", 158.5, 131],
    ["M9", 162.5, 119], ["M9", 162.5, 122], ["M9", 162.5, 125], ["M9", 162.5, 128], ["M9", 162.5, 131],
    ["M9", 166.5, 119], ["M9", 166.5, 122], ["M9", 166.5, 125], ["M9", 166.5, 128], ["M9", 166.5, 131],
    ["M9", 158.5, 169], ["M9", 158.5, 172], ["M9", 158.5, 175], ["M9", 158.5, 178], ["M9", 158.5, 181],
    ["M9", 162.5, 169], ["M9", 162.5, 172], ["M9", 162.5, 175], ["M9", 162.5, 178], ["M9", 162.5, 181],
    ["M9", 166.5, 169], ["M9", 166.5, 172], ["M9", 166.5, 175], ["M9", 166.5, 178], ["M9", 166.5, 181],
    ["M9", 158.5, 219], ["M9", 158.5, 222], ["M9", 158.5, 225], ["M9", 158.5, 228], ["M9", 158.5, 231],
    ["M9", 162.5, 219], ["M9", 162.5, 222], ["M9", 162.5, 225], ["M9", 162.5, 228], ["M9", 162.5, 231],
    ["M9", 166.5, 219], ["M9", 166.5, 222], ["M9", 166.5, 225], ["M9", 166.5, 228], ["M9", 166.5, 231],
    ["M9", 158.5, 269], ["M9", 158.5, 272], ["M9", 158.5, 275], ["M9", 158.5, 278], ["M9", 158.5, 281],
    ["M9", 162.5, 269], ["M9", 162.5, 272], ["M9", 162.5, 275], ["M9", 162.5, 278], ["M9", 162.5, 281],
    ["M9", 166.5, 269], ["M9", 166.5, 272], ["M9", 166.5, 275], ["M9", 166.5, 278], ["M9", 166.5, 281],
    ["M9", 158.5, 319], ["M9", 158.5, 322], ["M9", 158.5, 325], ["M9", 158.5, 328], ["M9", 158.5, 331],
    ["M9", 162.5, 319], ["M9", 162.5, 322], ["M9", 162.5, 325], ["M9", 162.5, 328], ["M9", 162.5, 331],
    ["M9", 166.5, 319], ["M9", 166.5, 322], ["M9", 166.5, 325], ["M9", 166.5, 328], ["M9", 166.5, 331],
    ["M9", 158.5, 369], ["M9", 158.5, 372], ["M9", 158.5, 375], ["M9", 158.5, 378], ["M9", 158.5, 381],
    ["M9", 162.5, 369], ["M9", 162.5, 372], ["M9", 162.5, 375], ["M9", 162.5, 378], ["M9", 162.5, 381],
    ["M9", 166.5, 369], ["M9", 166.5, 372], ["M9", 166.5, 375], ["M9", 166.5, 378], ["M9", 166.5, 381],
    ["M9", 158.5, 419], ["M9", 158.5, 422], ["M9", 158.5, 425], ["M9", 158.5, 428], ["M9", 158.5, 431],
    ["M9", 162.5, 419], ["M9", 162.5, 422], ["M9", 162.5, 425], ["M9", 162.5, 428], ["M9", 162.5, 431],
    ["M9", 166.5, 419], ["M9", 166.5, 422], ["M9", 166.5, 425], ["M9", 166.5, 428], ["M9", 166.5, 431],
    ["M9", 208.5, 19], ["M9", 208.5, 22], ["M9", 208.5, 25], ["M9", 208.5, 28], ["M9", 208.5, 31],
    ["M9", 212.5, 19], ["M9", 212.5, 22], ["M9", 212.5, 25], ["M9", 212.5, 28], ["M9", 212.5, 31],
    ["M9", 216.5, 19], ["M9", 216.5, 22], ["M9", 216.5, 25], ["M9", 216.5, 28], ["M9", 216.5, 31],
    ["M9", 208.5, 69], ["M9", 208.5, 72], ["M9", 208.5, 75], ["M9", 208.5, 78], ["M9", 208.5, 81],
    ["M9", 212.5, 69], ["M9", 212.5, 72], ["M9", 212.5, 75], ["M9", 212.5, 78], ["M9", 212.5, 81],
    ["M9", 216.5, 69], ["M9", 216.5, 72], ["M9", 216.5, 75], ["M9", 216.5, 78], ["M9", 216.5, 81],
    ["M9", 208.5, 119], ["M9", 208.5, 122], ["M9", 208.5, 125], ["M9", 208.5, 128], ["M9", 208.5, 131],
    ["M9", 212.5, 119], ["M9", 212.5, 122], ["M9", 212.5, 125], ["M9", 212.5, 128], ["M9", 212.5, 131],
    ["M9", 216.5, 119], ["M9", 216.5, 122], ["M9", 216.5, 125], ["M9", 216.5, 128], ["M9", 216.5, 131],
    ["M9", 208.5, 169], ["M9", 208.5, 172], ["M9", 208.5, 175], ["M9", 208.5, 178], ["M9", 208.5, 181],
    ["M9", 212.5, 169], ["M9", 212.5, 172], ["M9", 212.5, 175], ["M9", 212.5, 178], ["M9", 212.5, 181],
    ["M9", 216.5, 169], ["M9", 216.5, 172], ["M9", 216.5, 175], ["M9", 216.5, 178], ["M9", 216.5, 181],
    ["M9", 208.5, 269], ["M9", 208.5, 272], ["M9", 208.5, 275], ["M9", 208.5, 278], ["M9", 208.5, 281],
    ["M9", 212.5, 269], ["M9", 212.5, 272], ["M9", 212.5, 275], ["M9", 212.5, 278], ["M9", 212.5, 281],
    ["M9", 216.5, 269], ["M9", 216.5, 272], ["M9", 216.5, 275], ["M9", 216.5, 278], ["M9", 216.5, 281],
    ["M9", 208.5, 319], ["M9", 208.5, 322], ["M9", 208.5, 325], ["M9", 208.5, 328], ["M9", 208.5, 331],
    ["M9", 212.5, 319], ["M9", 212.5, 322], ["M9", 212.5, 325], ["M9", 212.5, 328], ["M9", 212.5, 331],
    ["M9", 216.5, 319], ["M9", 216.5, 322], ["M9", 216.5, 325], ["M9", 216.5, 328], ["M9", 216.5, 331],
    ["M9", 208.5, 369], ["M9", 208.5, 372], ["M9", 208.5, 375], ["M9", 208.5, 378], ["M9", 208.5, 381],
    ["M9", 212.5, 369], ["M9", 212.5, 372], ["M9", 212.5, 375], ["M9", 212.5, 378], ["M9", 212.5, 381],
    ["M9", 216.5, 369], ["M9", 216.5, 372], ["M9", 216.5, 375], ["M9", 216.5, 378], ["M9", 216.5, 381],
    ["M9", 208.5, 419], ["M9", 208.5, 422], ["M9", 208.5, 425], ["M9", 208.5, 428], ["M9", 208.5, 431],
    ["M9", 212.5, 419], ["M9", 212.5, 422], ["M9", 212.5, 425], ["M9", 212.5, 428], ["M9", 212.5, 431],
    ["M9", 216.5, 419], ["M9", 216.5, 422], ["M9", 216.5, 425], ["M9", 216.5, 428], ["M9", 216.5, 431],
    ["M9", 258.5, 19], ["M9", 258.5, 22], ["M9", 258.5, 25], ["M9", 258.5, 28], ["M9", 258.5, 31],
    ["M9", 262.5, 19], ["M9", 262.5, 22], ["M9", 262.5, 25], ["M9", 262.5, 28], ["M9", 262.5, 31],
    ["M9", 266.5, 19], ["M9", 266.5, 22], ["M9", 266.5, 25], ["M9", 266.5, 28], ["M9", 266.5, 31],
    ["M9", 258.5, 69], ["M9", 258.5, 72], ["M9", 258.5, 75], ["M9", 258.5, 78], ["M9", 258.5, 81],
    ["M9", 262.5, 69], ["M9", 262.5, 72], ["M9", 262.5, 75], ["M9", 262.5, 78], ["M9", 262.5, 81],
    ["M9", 266.5, 69], ["M9", 266.5, 72], ["M9", 266.5, 75], ["M9", 266.5, 78], ["M9", 266.5, 81],
    ["M9", 258.5, 119], ["M9", 258.5, 122], ["M9", 258.5, 125], ["M9", 258.5, 128], ["M9", 258.5, 131],
    ["M9", 262.5, 119], ["M9", 262.5, 122], ["M9", 262.5, 125], ["M9", 262.5, 128], ["M9", 262.5, 131],
    ["M9", 266.5, 119], ["M9", 266.5, 122], ["M9", 266.5, 125], ["M9", 266.5, 128], ["M9", 266.5, 131],
    ["M9", 258.5, 169], ["M9", 258.5, 172], ["M9", 258.5, 175], ["M9", 258.5, 178], ["M9", 258.5, 181],
    ["M9", 262.5, 169], ["M9", 262.5, 172], ["M9", 262.5, 175], ["M9", 262.5, 178], ["M9", 262.5, 181],
    ["M9", 266.5, 169], ["M9", 266.5, 172], ["M9", 266.5, 175], ["M9", 266.5, 178], ["M9", 266.5, 181],
    ["M9", 258.5, 219], ["M9", 258.5, 222], ["M9", 258.5, 225], ["M9", 258.5, 228], ["M9", 258.5, 231],
    ["M9", 262.5, 219], ["M9", 262.5, 222], ["M9", 262.5, 225], ["M9", 262.5, 228], ["M9", 262.5, 231],
    ["M9", 266.5, 219], ["M9", 266.5, 222], ["M9", 266.5, 225], ["M9", 266.5, 228], ["M9", 266.5, 231],
    ["M9", 258.5, 269], ["M9", 258.5, 272], ["M9", 258.5, 275], ["M9", 258.5, 278], ["M9", 258.5, 281],
    ["M9", 262.5, 269], ["M9", 262.5, 272], ["M9", 262.5, 275], ["M9", 262.5, 278], ["M9", 262.5, 281],
    ["M9", 266.5, 269], ["M9", 266.5, 272], ["M9", 266.5, 275], ["M9", 266.5, 278], ["M9", 266.5, 281],
    ["M9", 258.5, 319], ["M9", 258.5, 322], ["M9", 258.5, 325], ["M9", 258.5, 328], ["M9", 258.5, 331],
    ["M9", 262.5, 319], ["M9", 262.5, 322], ["M9", 262.5, 325], ["M9", 262.5, 328], ["M9", 262.5, 331],
    ["M9", 266.5, 319], ["M9", 266.5, 322], ["M9", 266.5, 325], ["M9", 266.5, 328], ["M9", 266.5, 331],
    ["M9", 258.5, 369], ["M9", 258.5, 372], ["M9", 258.5, 375], ["M9", 258.5, 378], ["M9", 258.5, 381],
    ["M9", 262.5, 369], ["M9", 262.5, 372], ["M9", 262.5, 375], ["M9", 262.5, 378], ["M9", 262.5, 381],
    ["M9", 266.5, 369], ["M9", 266.5, 372], ["M9", 266.5, 375], ["M9", 266.5, 378], ["M9", 266.5, 381],
    ["M9", 258.5, 419], ["M9", 258.5, 422], ["M9", 258.5, 425], ["M9", 258.5, 428], ["M9", 258.5, 431],
    ["M9", 262.5, 419], ["M9", 262.5, 422], ["M9", 262.5, 425], ["M9", 262.5, 428], ["M9", 262.5, 431],
    ["M9", 266.5, 419], ["M9", 266.5, 422], ["M9", 266.5, 425], ["M9", 266.5, 428], ["M9", 266.5, 431],
    ["M9", 308.5, 19], ["M9", 308.5, 22], ["M9", 308.5, 25], ["M9", 308.5, 28], ["M9", 308.5, 31],
    ["M9", 312.5, 19], ["M9", 312.5, 22], ["M9", 312.5, 25], ["M9", 312.5, 28], ["M9", 312.5, 31],
    ["M9", 316.5, 19], ["M9", 316.5, 22], ["M9", 316.5, 25], ["M9", 316.5, 28], ["M9", 316.5, 31],
    ["M9", 308.5, 69], ["M9", 308.5, 72], ["M9", 308.5, 75], ["M9", 308.5, 78], ["M9", 308.5, 81],
    ["M9", 312.5, 69], ["M9", 312.5, 72], ["M9", 312.5, 75], ["M9", 312.5, 78], ["M9", 312.5, 81],
    ["M9", 316.5, 69], ["M9", 316.5, 72], ["M9", 316.5, 75], ["M9", 316.5, 78], ["M9", 316.5, 81],
    ["M9", 308.5, 119], ["M9", 308.5, 122], ["M9", 308.5, 125], ["M9", 308.5, 128], ["M9", 308.5, 131],
    ["M9", 312.5, 119], ["M9", 312.5, 122], ["M9", 312.5, 125], ["M9", 312.5, 128], ["M9", 312.5, 131],
    ["M9", 316.5, 119], ["M9", 316.5, 122], ["M9", 316.5, 125], ["M9", 316.5, 128], ["M9", 316.5, 131],
    ["M9", 308.5, 169], ["M9", 308.5, 172], ["M9", 308.5, 175], ["M9", 308.5, 178], ["M9", 308.5, 181],
    ["M9", 312.5, 169], ["M9", 312.5, 172], ["M9", 312.5, 175], ["M9", 312.5, 178], ["M9", 312.5, 181],
    ["M9", 316.5, 169], ["M9", 316.5, 172], ["M9", 316.5, 175], ["M9", 316.5, 178], ["M9", 316.5, 181],
    ["M9", 308.5, 219], ["M9", 308.5, 222], ["M9", 308.5, 225], ["M9", 308.5, 228], ["M9", 308.5, 231],
    ["M9", 312.5, 219], ["M9", 312.5, 222], ["M9", 312.5, 225], ["M9", 312.5, 228], ["M9", 312.5, 231],
    ["M9", 316.5, 219], ["M9", 316.5, 222], ["M9", 316.5, 225], ["M9", 316.5, 228], ["M9", 316.5, 231],
    ["M9", 308.5, 269], ["M9", 308.5, 272], ["M9", 308.5, 275], ["M9", 308.5, 278], ["M9", 308.5, 281],
    ["M9", 312.5, 269], ["M9", 312.5, 272], ["M9", 312.5, 275], ["M9", 312.5, 278], ["M9", 312.5, 281],
    ["M9", 316.5, 269], ["M9", 316.5, 272], ["M9", 316.5, 275], ["M9", 316.5, 278], ["M9", 316.5, 281],
    ["M9", 308.5, 319], ["M9", 308.5, 322], ["M9", 308.5, 325], ["M9", 308.5, 328], ["M9", 308.5, 331],
    ["M9", 312.5, 319], ["M9", 312.5, 322], ["M9", 312.5, 325], ["M9", 312.5, 328], ["M9", 312.5, 331],
    ["M9", 316.5, 319], ["M9", 316.5, 322], ["M9", 316.5, 325], ["M9", 316.5, 328], ["M9", 316.5, 331],
    ["M9", 308.5, 369], ["M9", 308.5, 372], ["M9", 308.5, 375], ["M9", 308.5, 378], ["M9", 308.5, 381],
    ["M9", 312.5, 369], ["M9", 312.5, 372], ["M9", 312.5, 375], ["M9", 312.5, 378], ["M9", 312.5, 381],
    ["M9", 316.5, 369], ["M9", 316.5, 372], ["M9", 316.5, 375], ["M9", 316.5, 378], ["M9", 316.5, 381],
    ["M9", 308.5, 419], ["M9", 308.5, 422], ["M9", 308.5, 425], ["M9", 308.5, 428], ["M9", 308.5, 431],
    ["M9", 312.5, 419], ["M9", 312.5, 422], ["M9", 312.5, 425], ["M9", 312.5, 428], ["M9", 312.5, 431],
    ["M9", 316.5, 419], ["M9", 316.5, 422], ["M9", 316.5, 425], ["M9", 316.5, 428], ["M9", 316.5, 431],
    ["M9", 358.5, 19], ["M9", 358.5, 22], ["M9", 358.5, 25], ["M9", 358.5, 28], ["M9", 358.5, 31],
    ["M9", 362.5, 19], ["M9", 362.5, 22], ["M9", 362.5, 25], ["M9", 362.5, 28], ["M9", 362.5, 31],
    ["M9", 366.5, 19], ["M9", 366.5, 22], ["M9", 366.5, 25], ["M9", 366.5, 28], ["M9", 366.5, 31],
    ["M9", 358.5, 69], ["M9", 358.5, 72], ["M9", 358.5, 75], ["M9", 358.5, 78], ["M9", 358.5, 81],
    ["M9", 362.5, 69], ["M9", 362.5, 72], ["M9", 362.5, 75], ["M9", 362.5, 78], ["M9", 362.5, 81],
    ["M9", 366.5, 69], ["M9", 366.5, 72], ["M9", 366.5, 75], ["M9", 366.5, 78], ["M9", 366.5, 81],
    ["M9", 358.5, 119], ["M9", 358.5, 122], ["M9", 358.5, 125], ["M9", 358.5, 128], ["M9", 358.5, 131],
    ["M9", 362.5, 119], ["M9", 362.5, 122], ["M9", 362.5, 125], ["M9", 362.5, 128], ["M9", 362.5, 131],
    ["M9", 366.5, 119], ["M9", 366.5, 122], ["M9", 366.5, 125], ["M9", 366.5, 128], ["M9", 366.5, 131],
    ["M9", 358.5, 169], ["M9", 358.5, 172], ["M9", 358.5, 175], ["M9", 358.5, 178], ["M9", 358.5, 181],
    ["M9", 362.5, 169], ["M9", 362.5, 172], ["M9", 362.5, 175], ["M9", 362.5, 178], ["M9", 362.5, 181],
    ["M9", 366.5, 169], ["M9", 366.5, 172], ["M9", 366.5, 175], ["M9", 366.5, 178], ["M9", 366.5, 181],
    ["M9", 358.5, 219], ["M9", 358.5, 222], ["M9", 358.5, 225], ["M9", 358.5, 228], ["M9", 358.5, 231],
    ["M9", 362.5, 219], ["M9", 362.5, 222], ["M9", 362.5, 225], ["M9", 362.5, 228], ["M9", 362.5, 231],
    ["M9", 366.5, 219], ["M9", 366.5, 222], ["M9", 366.5, 225], ["M9", 366.5, 228], ["M9", 366.5, 231],
    ["M9", 358.5, 269], ["M9", 358.5, 272], ["M9", 358.5, 275], ["M9", 358.5, 278], ["M9", 358.5, 281],
    ["M9", 362.5, 269], ["M9", 362.5, 272], ["M9", 362.5, 275], ["M9", 362.5, 278], ["M9", 362.5, 281],
    ["M9", 366.5, 269], ["M9", 366.5, 272], ["M9", 366.5, 275], ["M9", 366.5, 278], ["M9", 366.5, 281],
    ["M9", 358.5, 319], ["M9", 358.5, 322], ["M9", 358.5, 325], ["M9", 358.5, 328], ["M9", 358.5, 331],
    ["M9", 362.5, 319], ["M9", 362.5, 322], ["M9", 362.5, 325], ["M9", 362.5, 328], ["M9", 362.5, 331],
    ["M9", 366.5, 319], ["M9", 366.5, 322], ["M9", 366.5, 325], ["M9", 366.5, 328], ["M9", 366.5, 331],
    ["M9", 358.5, 369], ["M9", 358.5, 372], ["M9", 358.5, 375], ["M9", 358.5, 378], ["M9", 358.5, 381],
    ["M9", 362.5, 369], ["M9", 362.5, 372], ["M9", 362.5, 375], ["M9", 362.5, 378], ["M9", 362.5, 381],
    ["M9", 366.5, 369], ["M9", 366.5, 372], ["M9", 366.5, 375], ["M9", 366.5, 378], ["M9", 366.5, 381],
    ["M9", 358.5, 419], ["M9", 358.5, 422], ["M9", 358.5, 425], ["M9", 358.5, 428], ["M9", 358.5, 431],
    ["M9", 362.5, 419], ["M9", 362.5, 422], ["M9", 362.5, 425], ["M9", 362.5, 428], ["M9", 362.5, 431],
    ["M9", 366.5, 419], ["M9", 366.5, 422], ["M9", 366.5, 425], ["M9", 366.5, 428], ["M9", 366.5, 431],
    ["M9", 396.18, 19], ["M9", 396.18, 22], ["M9", 396.18, 25], ["M9", 396.18, 28], ["M9", 396.18, 31],
    ["M9", 396.18, 69], ["M9", 396.18, 72], ["M9", 396.18, 75], ["M9", 396.18, 78], ["M9", 396.18, 81],
    ["M9", 396.18, 119], ["M9", 396.18, 122], ["M9", 396.18, 125], ["M9", 396.18, 128], ["M9", 396.18, 131],
    ["M9", 396.18, 169], ["M9", 396.18, 172], ["M9", 396.18, 175], ["M9", 396.18, 178], ["M9", 396.18, 181],
    ["M9", 396.18, 219], ["M9", 396.18, 222], ["M9", 396.18, 225], ["M9", 396.18, 228], ["M9", 396.18, 231],
    ["M9", 396.18, 269], ["M9", 396.18, 272], ["M9", 396.18, 275], ["M9", 396.18, 278], ["M9", 396.18, 281],
    ["M9", 396.18, 319], ["M9", 396.18, 322], ["M9", 396.18, 325], ["M9", 396.18, 328], ["M9", 396.18, 331],
    ["M9", 396.18, 369], ["M9", 396.18, 372], ["M9", 396.18, 375], ["M9", 396.18, 378], ["M9", 396.18, 381],
    ["M9", 396.18, 419], ["M9", 396.18, 422], ["M9", 396.18, 425], ["M9", 396.18, 428], ["M9", 396.18, 431],
]
sources.VSS = [
    ["M9", 33.5, 44], ["M9", 33.5, 47], ["M9", 33.5, 50], ["M9", 33.5, 53], ["M9", 33.5, 56],
    ["M9", 37.5, 44], ["M9", 37.5, 47], ["M9", 37.5, 50], ["M9", 37.5, 53], ["M9", 37.5, 56],
    ["M9", 41.5, 44], ["M9", 41.5, 47], ["M9", 41.5, 50], ["M9", 41.5, 53], ["M9", 41.5, 56],
    ["M9", 33.5, 94], ["M9", 33.5, 97], ["M9", 33.5, 100], ["M9", 33.5, 103], ["M9", 33.5, 106],
    ["M9", 37.5, 94], ["M9", 37.5, 97], ["M9", 37.5, 100], ["M9", 37.5, 103], ["M9", 37.5, 106],
    ["M9", 41.5, 94], ["M9", 41.5, 97], ["M9", 41.5, 100], ["M9", 41.5, 103], ["M9", 41.5, 106],
    ["M9", 33.5, 144], ["M9", 33.5, 147], ["M9", 33.5, 150], ["M9", 33.5, 153], ["M9", 33.5, 156],
    ["M9", 37.5, 144], ["M9", 37.5, 147], ["M9", 37.5, 150], ["M9", 37.5, 153], ["M9", 37.5, 156],
    ["M9", 41.5, 144], ["M9", 41.5, 147], ["M9", 41.5, 150], ["M9", 41.5, 153], ["M9", 41.5, 156],
    ["M9", 33.5, 194], ["M9", 33.5, 197], ["M9", 33.5, 200], ["M9", 33.5, 203], ["M9", 33.5, 206],
    ["M9", 37.5, 194], ["M9", 37.5, 197], ["M9", 37.5, 200], ["M9", 37.5, 203], ["M9", 37.5, 206],
    ["M9", 41.5, 194], ["M9", 41.5, 197], ["M9", 41.5, 200], ["M9", 41.5, 203], ["M9", 41.5, 206],
    ["M9", 33.5, 244], ["M9", 33.5, 247], ["M9", 33.5, 250], ["M9", 33.5, 253], ["M9", 33.5, 256],
    ["M9", 37.5, 244], ["M9", 37.5, 247], ["M9", 37.5, 250], ["M9", 37.5, 253], ["M9", 37.5, 256],
    ["M9", 41.5, 244], ["M9", 41.5, 247], ["M9", 41.5, 250], ["M9", 41.5, 253], ["M9", 41.5, 256],
    ["M9", 33.5, 294], ["M9", 33.5, 297], ["M9", 33.5, 300], ["M9", 33.5, 303], ["M9", 33.5, 306],
    ["M9", 37.5, 294], ["M9", 37.5, 297], ["M9", 37.5, 300], ["M9", 37.5, 303], ["M9", 37.5, 306],
    ["M9", 41.5, 294], ["M9", 41.5, 297], ["M9", 41.5, 300], ["M9", 41.5, 303], ["M9", 41.5, 306],
    ["M9", 33.5, 344], ["M9", 33.5, 347], ["M9", 33.5, 350], ["M9", 33.5, 353], ["M9", 33.5, 356],
    ["M9", 37.5, 344], ["M9", 37.5, 347], ["M9", 37.5, 350], ["M9", 37.5, 353], ["M9", 37.5, 356],
    ["M9", 41.5, 344], ["M9", 41.5, 347], ["M9", 41.5, 350], ["M9", 41.5, 353], ["M9", 41.5, 356],
    ["M9", 33.5, 394], ["M9", 33.5, 397], ["M9", 33.5, 400], ["M9", 33.5, 403], ["M9", 33.5, 406],
    ["M9", 37.5, 394], ["M9", 37.5, 397], ["M9", 37.5, 400], ["M9", 37.5, 403], ["M9", 37.5, 406],
    ["M9", 41.5, 394], ["M9", 41.5, 397], ["M9", 41.5, 400], ["M9", 41.5, 403], ["M9", 41.5, 406],
    ["M9", 33.5, 444], ["M9", 33.5, 447], ["M9", 33.5, 450], ["M9", 33.5, 453], ["M9", 33.5, 456],
    ["M9", 37.5, 444], ["M9", 37.5, 447], ["M9", 37.5, 450], ["M9", 37.5, 453], ["M9", 37.5, 456],
    ["M9", 41.5, 444], ["M9", 41.5, 447], ["M9", 41.5, 450], ["M9", 41.5, 453], ["M9", 41.5, 456],
    ["M9", 83.5, 44], ["M9", 83.5, 47], ["M9", 83.5, 50], ["M9", 83.5, 53], ["M9", 83.5, 56],
    ["M9", 87.5, 44], ["M9", 87.5, 47], ["M9", 87.5, 50], ["M9", 87.5, 53], ["M9", 87.5, 56],
    ["M9", 91.5, 44], ["M9", 91.5, 47], ["M9", 91.5, 50], ["M9", 91.5, 53], ["M9", 91.5, 56],
    ["M9", 83.5, 94], ["M9", 83.5, 97], ["M9", 83.5, 100], ["M9", 83.5, 103], ["M9", 83.5, 106],
    ["M9", 87.5, 94], ["M9", 87.5, 97], ["M9", 87.5, 100], ["M9", 87.5, 103], ["M9", 87.5, 106],
    ["M9", 91.5, 94], ["M9", 91.5, 97], ["M9", 91.5, 100], ["M9", 91.5, 103], ["M9", 91.5, 106],
    ["M9", 83.5, 144], ["M9", 83.5, 147], ["M9", 83.5, 150], ["M9", 83.5, 153], ["M9", 83.5, 156],
    ["M9", 87.5, 144], ["M9", 87.5, 147], ["M9", 87.5, 150], ["M9", 87.5, 153], ["M9", 87.5, 156],
    ["M9", 91.5, 144], ["M9", 91.5, 147], ["M9", 91.5, 150], ["M9", 91.5, 153], ["M9", 91.5, 156],
    ["M9", 83.5, 194], ["M9", 83.5, 197], ["M9", 83.5, 200], ["M9", 83.5, 203], ["M9", 83.5, 206],
    ["M9", 87.5, 194], ["M9", 87.5, 197], ["M9", 87.5, 200], ["M9", 87.5, 203], ["M9", 87.5, 206],
    ["M9", 91.5, 194], ["M9", 91.5, 197], ["M9", 91.5, 200], ["M9", 91.5, 203], ["M9", 91.5, 206],
    ["M9", 83.5, 244], ["M9", 83.5, 247], ["M9", 83.5, 250], ["M9", 83.5, 253], ["M9", 83.5, 256],
    ["M9", 87.5, 244], ["M9", 87.5, 247], ["M9", 87.5, 250], ["M9", 87.5, 253], ["M9", 87.5, 256],
    ["M9", 91.5, 244], ["M9", 91.5, 247], ["M9", 91.5, 250], ["M9", 91.5, 253], ["M9", 91.5, 256],
    ["M9", 83.5, 294], ["M9", 83.5, 297], ["M9", 83.5, 300], ["M9", 83.5, 303], ["M9", 83.5, 306],
    ["M9", 87.5, 294], ["M9", 87.5, 297], ["M9", 87.5, 300], ["M9", 87.5, 303], ["M9", 87.5, 306],
    ["M9", 91.5, 294], ["M9", 91.5, 297], ["M9", 91.5, 300], ["M9", 91.5, 303], ["M9", 91.5, 306],
    ["M9", 83.5, 344], ["M9", 83.5, 347], ["M9", 83.5, 350], ["M9", 83.5, 353], ["M9", 83.5, 356],
    ["M9", 87.5, 344], ["M9", 87.5, 347], ["M9", 87.5, 350], ["M9", 87.5, 353], ["M9", 87.5, 356],
    ["M9", 91.5, 344], ["M9", 91.5, 347], ["M9", 91.5, 350], ["M9", 91.5, 353], ["M9", 91.5, 356],
    ["M9", 83.5, 394], ["M9", 83.5, 397], ["M9", 83.5, 400], ["M9", 83.5, 403], ["M9", 83.5, 406],
    ["M9", 87.5, 394], ["M9", 87.5, 397], ["M9", 87.5, 400], ["M9", 87.5, 403], ["M9", 87.5, 406],
    ["M9", 91.5, 394], ["M9", 91.5, 397], ["M9", 91.5, 400], ["M9", 91.5, 403], ["M9", 91.5, 406],
    ["M9", 83.5, 444], ["M9", 83.5, 447], ["M9", 83.5, 450], ["M9", 83.5, 453], ["M9", 83.5, 456],
    ["M9", 87.5, 444], ["M9", 87.5, 447], ["M9", 87.5, 450], ["M9", 87.5, 453], ["M9", 87.5, 456],
    ["M9", 91.5, 444], ["M9", 91.5, 447], ["M9", 91.5, 450], ["M9", 91.5, 453], ["M9", 91.5, 456],
    ["M9", 133.5, 44], ["M9", 133.5, 47], ["M9", 133.5, 50], ["M9", 133.5, 53], ["M9", 133.5, 56],
    ["M9", 137.5, 44], ["M9", 137.5, 47], ["M9", 137.5, 50], ["M9", 137.5, 53], ["M9", 137.5, 56],
    ["M9", 141.5, 44], ["M9", 141.5, 47], ["M9", 141.5, 50], ["M9", 141.5, 53], ["M9", 141.5, 56],
    ["M9", 133.5, 94], ["M9", 133.5, 97], ["M9", 133.5, 100], ["M9", 133.5, 103], ["M9", 133.5, 106],
    ["M9", 137.5, 94], ["M9", 137.5, 97], ["M9", 137.5, 100], ["M9", 137.5, 103], ["M9", 137.5, 106],
    ["M9", 141.5, 94], ["M9", 141.5, 97], ["M9", 141.5, 100], ["M9", 141.5, 103], ["M9", 141.5, 106],
    ["M9", 133.5, 144], ["M9", 133.5, 147], ["M9", 133.5, 150], ["M9", 133.5, 153], ["M9", 133.5, 156],
    ["M9", 137.5, 144], ["M9", 137.5, 147], ["M9", 137.5, 150], ["M9", 137.5, 153], ["M9", 137.5, 156],
    ["M9", 141.5, 144], ["M9", 141.5, 147], ["M9", 141.5, 150], ["M9", 141.5, 153], ["M9", 141.5, 156],
    ["M9", 133.5, 194], ["M9", 133.5, 197], ["M9", 133.5, 200], ["M9", 133.5, 203], ["M9", 133.5, 206],
    ["M9", 137.5, 194], ["M9", 137.5, 197], ["M9", 137.5, 200], ["M9", 137.5, 203], ["M9", 137.5, 206],
    ["M9", 141.5, 194], ["M9", 141.5, 197], ["M9", 141.5, 200], ["M9", 141.5, 203], ["M9", 141.5, 206],
    ["M9", 133.5, 244], ["M9", 133.5, 247], ["M9", 133.5, 250], ["M9", 133.5, 253], ["M9", 133.5, 256],
    ["M9", 137.5, 244], ["M9", 137.5, 247], ["M9", 137.5, 250], ["M9", 137.5, 253], ["M9", 137.5, 256],
    ["M9", 141.5, 244], ["M9", 141.5, 247], ["M9", 141.5, 250], ["M9", 141.5, 253], ["M9", 141.5, 256],
    ["M9", 133.5, 294], ["M9", 133.5, 297], ["M9", 133.5, 300], ["M9", 133.5, 303], ["M9", 133.5, 306],
    ["M9", 137.5, 294], ["M9", 137.5, 297], ["M9", 137.5, 300], ["M9", 137.5, 303], ["M9", 137.5, 306],
    ["M9", 141.5, 294], ["M9", 141.5, 297], ["M9", 141.5, 300], ["M9", 141.5, 303], ["M9", 141.5, 306],
    ["M9", 133.5, 344], ["M9", 133.5, 347], ["M9", 133.5, 350], ["M9", 133.5, 353], ["M9", 133.5, 356],
    ["M9", 137.5, 344], ["M9", 137.5, 347], ["M9", 137.5, 350], ["M9", 137.5, 353], ["M9", 137.5, 356],
    ["M9", 141.5, 344], ["M9", 141.5, 347], ["M9", 141.5, 350], ["M9", 141.5, 353], ["M9", 141.5, 356],
    ["M9", 133.5, 394], ["M9", 133.5, 397], ["M9", 133.5, 400], ["M9", 133.5, 403], ["M9", 133.5, 406],
    ["M9", 137.5, 394], ["M9", 137.5, 397], ["M9", 137.5, 400], ["M9", 137.5, 403], ["M9", 137.5, 406],
    ["M9", 141.5, 394], ["M9", 141.5, 397], ["M9", 141.5, 400], ["M9", 141.5, 403], ["M9", 141.5, 406],
    ["M9", 133.5, 444], ["M9", 133.5, 447], ["M9", 133.5, 450], ["M9", 133.5, 453], ["M9", 133.5, 456],
    ["M9", 137.5, 444], ["M9", 137.5, 447], ["M9", 137.5, 450], ["M9", 137.5, 453], ["M9", 137.5, 456],
    ["M9", 141.5, 444], ["M9", 141.5, 447], ["M9", 141.5, 450], ["M9", 141.5, 453], ["M9", 141.5, 456],
    ["M9", 183.5, 44], ["M9", 183.5, 47], ["M9", 183.5, 50], ["M9", 183.5, 53], ["M9", 183.5, 56],
    ["M9", 187.5, 44], ["M9", 187.5, 47], ["M9", 187.5, 50], ["M9", 187.5, 53], ["M9", 187.5, 56],
    ["M9", 191.5, 44], ["M9", 191.5, 47], ["M9", 191.5, 50], ["M9", 191.5, 53], ["M9", 191.5, 56],
    ["M9", 183.5, 94], ["M9", 183.5, 97], ["M9", 183.5, 100], ["M9", 183.5, 103], ["M9", 183.5, 106],
    ["M9", 187.5, 94], ["M9", 187.5, 97], ["M9", 187.5, 100], ["M9", 187.5, 103], ["M9", 187.5, 106],
    ["M9", 191.5, 94], ["M9", 191.5, 97], ["M9", 191.5, 100], ["M9", 191.5, 103], ["M9", 191.5, 106],
    ["M9", 183.5, 144], ["M9", 183.5, 147], ["M9", 183.5, 150], ["M9", 183.5, 153], ["M9", 183.5, 156],
    ["M9", 187.5, 144], ["M9", 187.5, 147], ["M9", 187.5, 150], ["M9", 187.5, 153], ["M9", 187.5, 156],
    ["M9", 191.5, 144], ["M9", 191.5, 147], ["M9", 191.5, 150], ["M9", 191.5, 153], ["M9", 191.5, 156],
    ["M9", 183.5, 194], ["M9", 183.5, 197], ["M9", 183.5, 200], ["M9", 183.5, 203], ["M9", 183.5, 206],
    ["M9", 187.5, 194], ["M9", 187.5, 197], ["M9", 187.5, 200], ["M9", 187.5, 203], ["M9", 187.5, 206],
    ["M9", 191.5, 194], ["M9", 191.5, 197], ["M9", 191.5, 200], ["M9", 191.5, 203], ["M9", 191.5, 206],
    ["M9", 183.5, 294], ["M9", 183.5, 297], ["M9", 183.5, 300], ["M9", 183.5, 303], ["M9", 183.5, 306],
    ["M9", 187.5, 294], ["M9", 187.5, 297], ["M9", 187.5, 300], ["M9", 187.5, 303], ["M9", 187.5, 306],
    ["M9", 191.5, 294], ["M9", 191.5, 297], ["M9", 191.5, 300], ["M9", 191.5, 303], ["M9", 191.5, 306],
    ["M9", 183.5, 344], ["M9", 183.5, 347], ["M9", 183.5, 350], ["M9", 183.5, 353], ["M9", 183.5, 356],
    ["M9", 187.5, 344], ["M9", 187.5, 347], ["M9", 187.5, 350], ["M9", 187.5, 353], ["M9", 187.5, 356],
    ["M9", 191.5, 344], ["M9", 191.5, 347], ["M9", 191.5, 350], ["M9", 191.5, 353], ["M9", 191.5, 356],
    ["M9", 183.5, 394], ["M9", 183.5, 397], ["M9", 183.5, 400], ["M9", 183.5, 403], ["M9", 183.5, 406],
    ["M9", 187.5, 394], ["M9", 187.5, 397], ["M9", 187.5, 400], ["M9", 187.5, 403], ["M9", 187.5, 406],
    ["M9", 191.5, 394], ["M9", 191.5, 397], ["M9", 191.5, 400], ["M9", 191.5, 403], ["M9", 191.5, 406],
    ["M9", 183.5, 444], ["M9", 183.5, 447], ["M9", 183.5, 450], ["M9", 183.5, 453], ["M9", 183.5, 456],
    ["M9", 187.5, 444], ["M9", 187.5, 447], ["M9", 187.5, 450], ["M9", 187.5, 453], ["M9", 187.5, 456],
    ["M9", 191.5, 444], ["M9", 191.5, 447], ["M9", 191.5, 450], ["M9", 191.5, 453], ["M9", 191.5, 456],
    ["M9", 233.5, 44], ["M9", 233.5, 47], ["M9", 233.5, 50], ["M9", 233.5, 53], ["M9", 233.5, 56],
    ["M9", 237.5, 44], ["M9", 237.5, 47], ["M9", 237.5, 50], ["M9", 237.5, 53], ["M9", 237.5, 56],
    ["M9", 241.5, 44], ["M9", 241.5, 47], ["M9", 241.5, 50], ["M9", 241.5, 53], ["M9", 241.5, 56],
    ["M9", 233.5, 94], ["M9", 233.5, 97], ["M9", 233.5, 100], ["M9", 233.5, 103], ["M9", 233.5, 106],
    ["M9", 237.5, 94], ["M9", 237.5, 97], ["M9", 237.5, 100], ["M9", 237.5, 103], ["M9", 237.5, 106],
    ["M9", 241.5, 94], ["M9", 241.5, 97], ["M9", 241.5, 100], ["M9", 241.5, 103], ["M9", 241.5, 106],
    ["M9", 233.5, 144], ["M9", 233.5, 147], ["M9", 233.5, 150], ["M9", 233.5, 153], ["M9", 233.5, 156],
    ["M9", 237.5, 144], ["M9", 237.5, 147], ["M9", 237.5, 150], ["M9", 237.5, 153], ["M9", 237.5, 156],
    ["M9", 241.5, 144], ["M9", 241.5, 147], ["M9", 241.5, 150], ["M9", 241.5, 153], ["M9", 241.5, 156],
    ["M9", 233.5, 194], ["M9", 233.5, 197], ["M9", 233.5, 200], ["M9", 233.5, 203], ["M9", 233.5, 206],
    ["M9", 237.5, 194], ["M9", 237.5, 197], ["M9", 237.5, 200], ["M9", 237.5, 203], ["M9", 237.5, 206],
    ["M9", 241.5, 194], ["M9", 241.5, 197], ["M9", 241.5, 200], ["M9", 241.5, 203], ["M9", 241.5, 206],
    ["M9", 233.5, 244], ["M9", 233.5, 247], ["M9", 233.5, 250], ["M9", 233.5, 253], ["M9", 233.5, 256],
    ["M9", 237.5, 244], ["M9", 237.5, 247], ["M9", 237.5, 250], ["M9", 237.5, 253], ["M9", 237.5, 256],
    ["M9", 241.5, 244], ["M9", 241.5, 247], ["M9", 241.5, 250], ["M9", 241.5, 253], ["M9", 241.5, 256],
    ["M9", 233.5, 294], ["M9", 233.5, 297], ["M9", 233.5, 300], ["M9", 233.5, 303], ["M9", 233.5, 306],
    ["M9", 237.5, 294], ["M9", 237.5, 297], ["M9", 237.5, 300], ["M9", 237.5, 303], ["M9", 237.5, 306],
    ["M9", 241.5, 294], ["M9", 241.5, 297], ["M9", 241.5, 300], ["M9", 241.5, 303], ["M9", 241.5, 306],
    ["M9", 233.5, 344], ["M9", 233.5, 347], ["M9", 233.5, 350], ["M9", 233.5, 353], ["M9", 233.5, 356],
    ["M9", 237.5, 344], ["M9", 237.5, 347], ["M9", 237.5, 350], ["M9", 237.5, 353], ["M9", 237.5, 356],
    ["M9", 241.5, 344], ["M9", 241.5, 347], ["M9", 241.5, 350], ["M9", 241.5, 353], ["M9", 241.5, 356],
    ["M9", 233.5, 394], ["M9", 233.5, 397], ["M9", 233.5, 400], ["M9", 233.5, 403], ["M9", 233.5, 406],
    ["M9", 237.5, 394], ["M9", 237.5, 397], ["M9", 237.5, 400], ["M9", 237.5, 403], ["M9", 237.5, 406],
    ["M9", 241.5, 394], ["M9", 241.5, 397], ["M9", 241.5, 400], ["M9", 241.5, 403], ["M9", 241.5, 406],
    ["M9", 233.5, 444], ["M9", 233.5, 447], ["M9", 233.5, 450], ["M9", 233.5, 453], ["M9", 233.5, 456],
    ["M9", 237.5, 444], ["M9", 237.5, 447], ["M9", 237.5, 450], ["M9", 237.5, 453], ["M9", 237.5, 456],
    ["M9", 241.5, 444], ["M9", 241.5, 447], ["M9", 241.5, 450], ["M9", 241.5, 453], ["M9", 241.5, 456],
    ["M9", 283.5, 44], ["M9", 283.5, 47], ["M9", 283.5, 50], ["M9", 283.5, 53], ["M9", 283.5, 56],
    ["M9", 287.5, 44], ["M9", 287.5, 47], ["M9", 287.5, 50], ["M9", 287.5, 53], ["M9", 287.5, 56],
    ["M9", 291.5, 44], ["M9", 291.5, 47], ["M9", 291.5, 50], ["M9", 291.5, 53], ["M9", 291.5, 56],
    ["M9", 283.5, 94], ["M9", 283.5, 97], ["M9", 283.5, 100], ["M9", 283.5, 103], ["M9", 283.5, 106],
    ["M9", 287.5, 94], ["M9", 287.5, 97], ["M9", 287.5, 100], ["M9", 287.5, 103], ["M9", 287.5, 106],
    ["M9", 291.5, 94], ["M9", 291.5, 97], ["M9", 291.5, 100], ["M9", 291.5, 103], ["M9", 291.5, 106],
    ["M9", 283.5, 144], ["M9", 283.5, 147], ["M9", 283.5, 150], ["M9", 283.5, 153], ["M9", 283.5, 156],
    ["M9", 287.5, 144], ["M9", 287.5, 147], ["M9", 287.5, 150], ["M9", 287.5, 153], ["M9", 287.5, 156],
    ["M9", 291.5, 144], ["M9", 291.5, 147], ["M9", 291.5, 150], ["M9", 291.5, 153], ["M9", 291.5, 156],
    ["M9", 283.5, 194], ["M9", 283.5, 197], ["M9", 283.5, 200], ["M9", 283.5, 203], ["M9", 283.5, 206],
    ["M9", 287.5, 194], ["M9", 287.5, 197], ["M9", 287.5, 200], ["M9", 287.5, 203], ["M9", 287.5, 206],
    ["M9", 291.5, 194], ["M9", 291.5, 197], ["M9", 291.5, 200], ["M9", 291.5, 203], ["M9", 291.5, 206],
    ["M9", 283.5, 244], ["M9", 283.5, 247], ["M9", 283.5, 250], ["M9", 283.5, 253], ["M9", 283.5, 256],
    ["M9", 287.5, 244], ["M9", 287.5, 247], ["M9", 287.5, 250], ["M9", 287.5, 253], ["M9", 287.5, 256],
    ["M9", 291.5, 244], ["M9", 291.5, 247], ["M9", 291.5, 250], ["M9", 291.5, 253], ["M9", 291.5, 256],
    ["M9", 283.5, 294], ["M9", 283.5, 297], ["M9", 283.5, 300], ["M9", 283.5, 303], ["M9", 283.5, 306],
    ["M9", 287.5, 294], ["M9", 287.5, 297], ["M9", 287.5, 300], ["M9", 287.5, 303], ["M9", 287.5, 306],
    ["M9", 291.5, 294], ["M9", 291.5, 297], ["M9", 291.5, 300], ["M9", 291.5, 303], ["M9", 291.5, 306],
    ["M9", 283.5, 344], ["M9", 283.5, 347], ["M9", 283.5, 350], ["M9", 283.5, 353], ["M9", 283.5, 356],
    ["M9", 287.5, 344], ["M9", 287.5, 347], ["M9", 287.5, 350], ["M9", 287.5, 353], ["M9", 287.5, 356],
    ["M9", 291.5, 344], ["M9", 291.5, 347], ["M9", 291.5, 350], ["M9", 291.5, 353], ["M9", 291.5, 356],
    ["M9", 283.5, 394], ["M9", 283.5, 397], ["M9", 283.5, 400], ["M9", 283.5, 403], ["M9", 283.5, 406],
    ["M9", 287.5, 394], ["M9", 287.5, 397], ["M9", 287.5, 400], ["M9", 287.5, 403], ["M9", 287.5, 406],
    ["M9", 291.5, 394], ["M9", 291.5, 397], ["M9", 291.5, 400], ["M9", 291.5, 403], ["M9", 291.5, 406],
    ["M9", 283.5, 444], ["M9", 283.5, 447], ["M9", 283.5, 450], ["M9", 283.5, 453], ["M9", 283.5, 456],
    ["M9", 287.5, 444], ["M9", 287.5, 447], ["M9", 287.5, 450], ["M9", 287.5, 453], ["M9", 287.5, 456],
    ["M9", 291.5, 444], ["M9", 291.5, 447], ["M9", 291.5, 450], ["M9", 291.5, 453], ["M9", 291.5, 456],
    ["M9", 333.5, 44], ["M9", 333.5, 47], ["M9", 333.5, 50], ["M9", 333.5, 53], ["M9", 333.5, 56],
    ["M9", 337.5, 44], ["M9", 337.5, 47], ["M9", 337.5, 50], ["M9", 337.5, 53], ["M9", 337.5, 56],
    ["M9", 341.5, 44], ["M9", 341.5, 47], ["M9", 341.5, 50], ["M9", 341.5, 53], ["M9", 341.5, 56],
    ["M9", 333.5, 94], ["M9", 333.5, 97], ["M9", 333.5, 100], ["M9", 333.5, 103], ["M9", 333.5, 106],
    ["M9", 337.5, 94], ["M9", 337.5, 97], ["M9", 337.5, 100], ["M9", 337.5, 103], ["M9", 337.5, 106],
    ["M9", 341.5, 94], ["M9", 341.5, 97], ["M9", 341.5, 100], ["M9", 341.5, 103], ["M9", 341.5, 106],
    ["M9", 333.5, 144], ["M9", 333.5, 147], ["M9", 333.5, 150], ["M9", 333.5, 153], ["M9", 333.5, 156],
    ["M9", 337.5, 144], ["M9", 337.5, 147], ["M9", 337.5, 150], ["M9", 337.5, 153], ["M9", 337.5, 156],
    ["M9", 341.5, 144], ["M9", 341.5, 147], ["M9", 341.5, 150], ["M9", 341.5, 153], ["M9", 341.5, 156],
    ["M9", 333.5, 194], ["M9", 333.5, 197], ["M9", 333.5, 200], ["M9", 333.5, 203], ["M9", 333.5, 206],
    ["M9", 337.5, 194], ["M9", 337.5, 197], ["M9", 337.5, 200], ["M9", 337.5, 203], ["M9", 337.5, 206],
    ["M9", 341.5, 194], ["M9", 341.5, 197], ["M9", 341.5, 200], ["M9", 341.5, 203], ["M9", 341.5, 206],
    ["M9", 333.5, 244], ["M9", 333.5, 247], ["M9", 333.5, 250], ["M9", 333.5, 253], ["M9", 333.5, 256],
    ["M9", 337.5, 244], ["M9", 337.5, 247], ["M9", 337.5, 250], ["M9", 337.5, 253], ["M9", 337.5, 256],
    ["M9", 341.5, 244], ["M9", 341.5, 247], ["M9", 341.5, 250], ["M9", 341.5, 253], ["M9", 341.5, 256],
    ["M9", 333.5, 294], ["M9", 333.5, 297], ["M9", 333.5, 300], ["M9", 333.5, 303], ["M9", 333.5, 306],
    ["M9", 337.5, 294], ["M9", 337.5, 297], ["M9", 337.5, 300], ["M9", 337.5, 303], ["M9", 337.5, 306],
    ["M9", 341.5, 294], ["M9", 341.5, 297], ["M9", 341.5, 300], ["M9", 341.5, 303], ["M9", 341.5, 306],
    ["M9", 333.5, 344], ["M9", 333.5, 347], ["M9", 333.5, 350], ["M9", 333.5, 353], ["M9", 333.5, 356],
    ["M9", 337.5, 344], ["M9", 337.5, 347], ["M9", 337.5, 350], ["M9", 337.5, 353], ["M9", 337.5, 356],
    ["M9", 341.5, 344], ["M9", 341.5, 347], ["M9", 341.5, 350], ["M9", 341.5, 353], ["M9", 341.5, 356],
    ["M9", 333.5, 394], ["M9", 333.5, 397], ["M9", 333.5, 400], ["M9", 333.5, 403], ["M9", 333.5, 406],
    ["M9", 337.5, 394], ["M9", 337.5, 397], ["M9", 337.5, 400], ["M9", 337.5, 403], ["M9", 337.5, 406],
    ["M9", 341.5, 394], ["M9", 341.5, 397], ["M9", 341.5, 400], ["M9", 341.5, 403], ["M9", 341.5, 406],
    ["M9", 333.5, 444], ["M9", 333.5, 447], ["M9", 333.5, 450], ["M9", 333.5, 453], ["M9", 333.5, 456],
    ["M9", 337.5, 444], ["M9", 337.5, 447], ["M9", 337.5, 450], ["M9", 337.5, 453], ["M9", 337.5, 456],
    ["M9", 341.5, 444], ["M9", 341.5, 447], ["M9", 341.5, 450], ["M9", 341.5, 453], ["M9", 341.5, 456],
    ["M9", 383.5, 44], ["M9", 383.5, 47], ["M9", 383.5, 50], ["M9", 383.5, 53], ["M9", 383.5, 56],
    ["M9", 387.5, 44], ["M9", 387.5, 47], ["M9", 387.5, 50], ["M9", 387.5, 53], ["M9", 387.5, 56],
    ["M9", 391.5, 44], ["M9", 391.5, 47], ["M9", 391.5, 50], ["M9", 391.5, 53], ["M9", 391.5, 56],
    ["M9", 383.5, 94], ["M9", 383.5, 97], ["M9", 383.5, 100], ["M9", 383.5, 103], ["M9", 383.5, 106],
    ["M9", 387.5, 94], ["M9", 387.5, 97], ["M9", 387.5, 100], ["M9", 387.5, 103], ["M9", 387.5, 106],
    ["M9", 391.5, 94], ["M9", 391.5, 97], ["M9", 391.5, 100], ["M9", 391.5, 103], ["M9", 391.5, 106],
    ["M9", 383.5, 144], ["M9", 383.5, 147], ["M9", 383.5, 150], ["M9", 383.5, 153], ["M9", 383.5, 156],
    ["M9", 387.5, 144], ["M9", 387.5, 147], ["M9", 387.5, 150], ["M9", 387.5, 153], ["M9", 387.5, 156],
    ["M9", 391.5, 144], ["M9", 391.5, 147], ["M9", 391.5, 150], ["M9", 391.5, 153], ["M9", 391.5, 156],
    ["M9", 383.5, 194], ["M9", 383.5, 197], ["M9", 383.5, 200], ["M9", 383.5, 203], ["M9", 383.5, 206],
    ["M9", 387.5, 194], ["M9", 387.5, 197], ["M9", 387.5, 200], ["M9", 387.5, 203], ["M9", 387.5, 206],
    ["M9", 391.5, 194], ["M9", 391.5, 197], ["M9", 391.5, 200], ["M9", 391.5, 203], ["M9", 391.5, 206],
    ["M9", 383.5, 244], ["M9", 383.5, 247], ["M9", 383.5, 250], ["M9", 383.5, 253], ["M9", 383.5, 256],
    ["M9", 387.5, 244], ["M9", 387.5, 247], ["M9", 387.5, 250], ["M9", 387.5, 253], ["M9", 387.5, 256],
    ["M9", 391.5, 244], ["M9", 391.5, 247], ["M9", 391.5, 250], ["M9", 391.5, 253], ["M9", 391.5, 256],
    ["M9", 383.5, 294], ["M9", 383.5, 297], ["M9", 383.5, 300], ["M9", 383.5, 303], ["M9", 383.5, 306],
    ["M9", 387.5, 294], ["M9", 387.5, 297], ["M9", 387.5, 300], ["M9", 387.5, 303], ["M9", 387.5, 306],
    ["M9", 391.5, 294], ["M9", 391.5, 297], ["M9", 391.5, 300], ["M9", 391.5, 303], ["M9", 391.5, 306],
    ["M9", 383.5, 344], ["M9", 383.5, 347], ["M9", 383.5, 350], ["M9", 383.5, 353], ["M9", 383.5, 356],
    ["M9", 387.5, 344], ["M9", 387.5, 347], ["M9", 387.5, 350], ["M9", 387.5, 353], ["M9", 387.5, 356],
    ["M9", 391.5, 344], ["M9", 391.5, 347], ["M9", 391.5, 350], ["M9", 391.5, 353], ["M9", 391.5, 356],
    ["M9", 383.5, 394], ["M9", 383.5, 397], ["M9", 383.5, 400], ["M9", 383.5, 403], ["M9", 383.5, 406],
    ["M9", 387.5, 394], ["M9", 387.5, 397], ["M9", 387.5, 400], ["M9", 387.5, 403], ["M9", 387.5, 406],
    ["M9", 391.5, 394], ["M9", 391.5, 397], ["M9", 391.5, 400], ["M9", 391.5, 403], ["M9", 391.5, 406],
    ["M9", 383.5, 444], ["M9", 383.5, 447], ["M9", 383.5, 450], ["M9", 383.5, 453], ["M9", 383.5, 456],
    ["M9", 387.5, 444], ["M9", 387.5, 447], ["M9", 387.5, 450], ["M9", 387.5, 453], ["M9", 387.5, 456],
    ["M9", 391.5, 444], ["M9", 391.5, 447], ["M9", 391.5, 450], ["M9", 391.5, 453], ["M9", 391.5, 456],
    ["M9", 3, 44], ["M9", 3, 47], ["M9", 3, 50], ["M9", 3, 53], ["M9", 3, 56],
    ["M9", 3, 94], ["M9", 3, 97], ["M9", 3, 100], ["M9", 3, 103], ["M9", 3, 106],
    ["M9", 3, 144], ["M9", 3, 147], ["M9", 3, 150], ["M9", 3, 153], ["M9", 3, 156],
    ["M9", 3, 194], ["M9", 3, 197], ["M9", 3, 200], ["M9", 3, 203], ["M9", 3, 206],
    ["M9", 3, 244], ["M9", 3, 247], ["M9", 3, 250], ["M9", 3, 253], ["M9", 3, 256],
    ["M9", 3, 294], ["M9", 3, 297], ["M9", 3, 300], ["M9", 3, 303], ["M9", 3, 306],
    ["M9", 3, 344], ["M9", 3, 347], ["M9", 3, 350], ["M9", 3, 353], ["M9", 3, 356],
    ["M9", 3, 394], ["M9", 3, 397], ["M9", 3, 400], ["M9", 3, 403], ["M9", 3, 406],
    ["M9", 3, 444], ["M9", 3, 447], ["M9", 3, 450], ["M9", 3, 453], ["M9", 3, 456],
    ["M9", 196.234, 241.888], ["M9", 196.234, 245.888], ["M9", 196.234, 249.888], ["M9", 196.234, 253.888], ["M9", 203.734, 241.888],
    ["M9", 203.734, 245.888], ["M9", 203.734, 249.888], ["M9", 203.734, 253.888],
]
sources.VDDPLL = [
    ["M9", 192.484, 223.888], ["M9", 192.484, 227.888], ["M9", 192.484, 231.888], ["M9", 192.484, 235.888], ["M9", 199.984, 223.888],
    ["M9", 199.984, 227.888], ["M9", 199.984, 231.888], ["M9", 199.984, 235.888],
]

# Scan ports in func, where their setup checks are waived, and every port
# in shift, at the budgets of the shift constraints
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.5]

# Crossings between clk_fft, clk_core and clk_ref, and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from   = ["u_in_fifo.rd_gray", "u_in_fifo.wr_gray", "u_pll.lock"]
reason = "the FIFO's Gray pointers and the PLL's lock, each through two flip-flops of the reading clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_fft_n", "u_pll_seq.clock_on", "u_pll_seq.core_run", "u_clock_seen.rst_n", "u_in_fifo.u_rd_run.rst_n", "u_rst_fft.rst_n"]
modes  = ["func"]
reason = "the block resets, the sequencer's clock and core requests, the core clock's first edges and the FIFO's side resets, each through a reset synchronizer of its clock"

[[crossing]]
scheme = "qualified"
from   = ["u_in_fifo.g_entry[*].entry"]
to     = ["u_in_fifo.rd_data"]
reason = "a FIFO entry is read only once the write pointer past it has crossed the Gray synchronizer"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_chan*.scan_in"]
reason = "the partitions sample scan_in only while scan_en is high in shift mode, and scan_en is held low here"
