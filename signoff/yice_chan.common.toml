# ============================================================================
# yice_chan.common.toml  --  partition sign-off settings of every release
# ============================================================================

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# Port budgets of the partition, 40% of the period on each side of the pins
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10
