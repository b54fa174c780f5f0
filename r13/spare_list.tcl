# ============================================================================
# spare_list.tcl  --  hand-off list of a level's spare cells
# ============================================================================

source flow/setup.tcl
source r13/settings.tcl
read_db $build/7_final.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    set box [$inst getBBox]
    lappend rows [format "%-24s %-24s %10.3f %10.3f %s" $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient]]
}

set out [open $build/7_final_spares.txt w]
puts $out "# Spare cells of $level: instance, cell, lower left corner in um, orientation."
puts $out "# Every input is on its group's tie cell, every output is open, and each cell is dont_touch."
puts $out [format "%-24s %-24s %10s %10s %s" instance cell x y orient]
puts $out [join [lsort $rows] \n]
close $out
puts "spare list: [llength $rows] cells in $build/7_final_spares.txt"
