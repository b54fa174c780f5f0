# ============================================================================
# picture.tcl  --  placed or routed layout of one level as a PNG
# ============================================================================

source flow/setup.tcl

foreach lef $lef_files {
    read_lef $lef
}
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "4_place"}]
read_def $build/$stage.def

# At most about 1000 pixels high
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set resolution [expr {max(0.25, $height / 920.0)}]

save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_PICTURE)
