# ============================================================================
# spare_census.tcl  --  cells, spare pins and clock leaves of a layout
# ============================================================================
# Run in the layout tool with FLOW_LEVEL, FLOW_CHECK_DB and CENSUS_DUMP set.
# CENSUS_DROP names a spare group to delete in this session before the dump,
# so that the census can be seen to fail on a layout without it.

source r13/settings.tcl
source r13/clock_leaf.tcl
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

if {[info exists ::env(CENSUS_DROP)] && $::env(CENSUS_DROP) ne ""} {
    set dropped 0
    foreach inst [$block getInsts] {
        if {[string match "$::env(CENSUS_DROP)_*" [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "census: $dropped cells of $::env(CENSUS_DROP) deleted in this session"
}

proc cell_class {master} {
    set type [$master getType]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master isFiller] || $type eq "CORE_SPACER"} {
        return fill
    }
    if {[string match ENDCAP* $type] || $type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        return tap
    }
    return logic
}

set out [open $::env(CENSUS_DUMP) w]
puts $out "level $::env(FLOW_LEVEL)"
foreach {kind master count} $spare_kinds {
    puts $out "kind $kind $master $count"
}
puts $out "kind tie $spare_tie 1"
puts $out "prefix $spare_prefix"
puts $out "reach $spare_reach"
puts $out "port_bound $port_bound"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set name [$inst getName]
    puts $out [format "cell %s %s %s %.3f %.3f %.3f %.3f %d" $name [$master getName] [cell_class $master] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] \
        [$inst isDoNotTouch]]

    # Pins of the spares, and of every net that reaches one
    if {[string match ${spare_prefix}* $name]} {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set loads {}
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    lappend loads [[$other getInst] getName]/[[$other getMTerm] getName]
                }
                foreach bterm [$net getBTerms] {
                    lappend loads [$bterm getName]
                }
            }
            puts $out [format "pin %s %s %s %s %s" $name [$mterm getName] [$mterm getIoType] \
                [expr {$net eq "NULL" ? "-" : [$net getName]}] [join $loads ,]]
        }
    }

    # Registers and the leaf that clocks them
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [regexp {^(SDF|DFF)} [$master getName]] && ![string match ${spare_prefix}* $name]} {
        puts $out "register $name [expr {[clock_gated $clock] ? "gated" : "ungated"}]"
    }
}
close $out
puts "census: dump written to $::env(CENSUS_DUMP)"
