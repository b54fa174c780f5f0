# ============================================================================
# edits.tcl  --  hold-off connections made in metal on the spares
# ============================================================================

# The edits file from r14/assign.py holds three kinds of line: create NET,
# connect SPARE PIN NET (the pin comes off its tie) and move CELL PIN NET (a
# pin of a 1.3 cell goes to a new net). Returns the names of every net whose
# pins change.
proc apply_holdoff_edits {block path} {
    set touched [dict create]
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set ordered [concat [lsearch -all -inline -glob $lines "create *"] [lsearch -all -inline -not -glob $lines "create *"]]
    foreach line $ordered {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [split $line]
        set action [lindex $words 0]
        switch -- $action {
            create {
                set name [lindex $words 1]
                if {[$block findNet $name] eq "NULL"} {
                    odb::dbNet_create $block $name
                }
                dict set touched $name 1
            }
            connect - move {
                lassign [lrange $words 1 3] inst_name pin_name net_name
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    error "edits: no instance $inst_name"
                }
                if {$action eq "connect" && ![string match spare_* $inst_name]} {
                    error "edits: $inst_name is not a spare"
                }
                if {$action eq "move" && [string match spare_* $inst_name]} {
                    error "edits: $inst_name is a spare, so it takes connect"
                }
                set iterm [$inst findITerm $pin_name]
                set net [$block findNet $net_name]
                if {$iterm eq "NULL" || $net eq "NULL"} {
                    error "edits: no pin $inst_name/$pin_name or no net $net_name"
                }
                $inst setDoNotTouch 0
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    dict set touched [$old getName] 1
                    $iterm disconnect
                }
                $iterm connect $net
                dict set touched $net_name 1
            }
            default {
                error "edits: unreadable line: $line"
            }
        }
    }
    # The start is read from the 1.3 DEF, which does not carry dont_touch, so
    # every spare takes it again, those in use too.
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return [dict keys $touched]
}
