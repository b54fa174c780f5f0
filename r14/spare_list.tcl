# ============================================================================
# spare_list.tcl  --  hand-off list of the 1.4 top's spares, use marked
# ============================================================================

source flow/setup.tcl
source r13/settings.tcl
read_db $build/7_final.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Function of each spare taken into use, from the edits table
set uses [dict create]
set table [open $build/table.txt]
foreach line [split [read $table] "\n"] {
    if {[regexp {^(\d+)\s+(\S+)\s+(spare_\S+)\s} $line -> port gate spare]} {
        dict set uses $spare "port$port.$gate"
    }
}
close $table

set rows {}
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
        continue
    }
    set use tied
    if {[dict exists $uses $name]} {
        set use [dict get $uses $name]
        incr used
    }
    set box [$inst getBBox]
    lappend rows [format "%-24s %-24s %10.3f %10.3f %-3s %s" $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient] $use]
}
if {$used != [dict size $uses]} {
    error "spare list: [dict size $uses] spares in the edits table, $used found"
}

set out [open $build/7_final_spares.txt w]
puts $out "# Spare cells of $level: instance, cell, lower left corner in um, orientation and use."
puts $out "# A spare marked tied has every input on its group's tie cell and every output open."
puts $out "# The others carry the skip hold-off of release 1.4, named by port and gate."
puts $out [format "%-24s %-24s %10s %10s %-3s %s" instance cell x y orient use]
puts $out [join [lsort $rows] \n]
close $out
puts "spare list: [llength $rows] cells, $used in use, in $build/7_final_spares.txt"
