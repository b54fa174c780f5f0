# ============================================================================
# edit.tcl  --  hold-off edits on the 1.3 top, before routing
# ============================================================================

source flow/setup.tcl
source r14/edits.tcl

read_db $build/6_start.odb
set block [ord::get_db_block]

set touched [apply_holdoff_edits $block $build/edits.txt]
puts "edit: [llength $touched] nets touched"

set file [open $build/6_edit_nets.txt w]
puts $file [join [lsort $touched] "\n"]
close $file
write_db $build/6_edit.odb
