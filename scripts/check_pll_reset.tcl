# ============================================================================
# check_pll_reset.tcl  --  paths to the PLL's rst pin at one corner
# ============================================================================
# Run in the timer from the project's root by check_pll_reset.sh, once with
# the constraints as written and once with their path exceptions left out.

set netlist  $::env(PLL_NETLIST)
set sdc      $::env(PLL_SDC)
set corner   $::env(PLL_CORNER)
set report   $::env(PLL_REPORT)
set platform $::env(PLATFORM_DIR)
set spef     [expr {[info exists ::env(PLL_SPEF)] ? $::env(PLL_SPEF) : ""}]
set pin_name u_pll/rst
set clock    clk_ref

foreach file [concat $netlist $sdc $spef] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "$file is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
# The kit's releases are named, because the platform holds two SIMPLE
# libraries at FF.
set tag [string toupper $corner]
foreach vt {RVT LVT} {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty views/yice_pll_$corner.lib
if {[info exists ::env(PLL_LIBERTY)]} {
    foreach lib [string map [list CORNER $corner] $::env(PLL_LIBERTY)] {
        read_liberty $lib
    }
}
read_verilog $netlist
link_design yice_top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Clear arcs are timed, so that a reset that passes a synchronizer's clear
# to the pin shows as a path from its port.
sta::set_preset_clr_arcs_enabled 1

# With PLL_EXCEPTIONS=dropped every path exception is read and ignored.
set dropped 0
if {$::env(PLL_EXCEPTIONS) eq "dropped"} {
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        proc $command {args} {
            incr ::dropped
        }
    }
}
if {$spef ne ""} {
    set ::clock_tree_built 1
}
source $sdc
if {$spef ne ""} {
    read_spef $spef
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set pin [get_pins $pin_name]
set out [open $report w]
puts $out "session $corner $::env(PLL_EXCEPTIONS) $dropped"
foreach delay {max min} {
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 1000 \
        -unique_paths_to_endpoint -unconstrained]
    foreach path_end $ends {
        set start [get_property $path_end startpoint]
        set start_clock [get_property $path_end startpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "none" : [get_full_name $start_clock]}]
        set launch other
        foreach edge [join [get_timing_edges -to $start]] {
            if {[$edge role] eq "Reg Clk to Q"} {
                set launch register
            }
        }
        if {[$path_end is_unconstrained]} {
            set kind unconstrained
        } elseif {[$path_end is_path_delay]} {
            set kind path_delay
        } elseif {[$path_end is_check]} {
            set kind [$path_end check_role]
        } else {
            set kind other
        }
        set slack [get_property $path_end slack]
        puts $out [format "path %s %s %s %s %s %s" $delay $kind $launch $start_clock \
            [expr {$slack eq "" ? "none" : [format %.1f $slack]}] [get_full_name $start]]
    }
}
puts $out "done"
close $out
