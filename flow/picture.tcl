# ============================================================================
# picture.tcl  --  placed layout of one level as a PNG
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $build/4_place.def

save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
