# ============================================================================
# layout_hooks.tcl  --  router options behind the flow's procedures
# ============================================================================

# Hold repair that adds cells only at ends under the margin. Without
# -hold_missed_only the router keeps slack in hand at ends that meet, which
# took 96 to 148 buffers at global route for 2 or 3 ends that missed (run 36).
proc repair_hold_missed {} {
    repair_timing -hold -hold_margin -0.01 -hold_missed_only
}
