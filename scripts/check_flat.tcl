# ============================================================================
# check_flat.tcl  --  flat timing of the top with its partitions
# ============================================================================
# Run in sta from the project's root by check_flat.sh, one session a mode
# and corner.

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out        $::env(FLAT_OUT)
set platform   $::env(PLATFORM_DIR)
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set path_count 2000

file mkdir $out
set results [open $out/results.txt w]
puts $results "session $mode $corner"

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_CHAN_NETLIST FLAT_CHAN_SPEF} {
    set file $::env($name)
    if {![file isfile $file] || [file size $file] == 0} {
        error "$name: $file is missing or empty"
    }
    puts $results "input $name [clock format [file mtime $file] -format %Y-%m-%dT%H:%M] $file"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The register libraries come from FLAT_LIBERTY, where the clock gates' fall
# arc has lost its condition on ENA and SE. With the gates held open by SE
# in shift mode, the timer would otherwise pass no edge through them.
# The kit's releases are named as in the platform, which also holds a newer
# SIMPLE library at FF.
set tag [string toupper $corner]
foreach vt {RVT LVT} {
    read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib.gz
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty views/yice_pll_$corner.lib

# ----------------------------------------------------------------------------
# Flat netlist and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design yice_top

foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
        error "$partition is not linked to the partition's netlist"
    }
}

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_CHAN_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's constraints hold every clock. The partitions' clk_core arrives
# through their clk pins, and the SRAMs inside them get the derate of the
# partition's own constraints.
set ::clock_tree_built 1
source constraints/yice_top.$mode.sdc
set_propagated_clock [all_clocks]

set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics counts only where its net has a load. The
# extractor writes no net for an unused full-adder or SRAM output, and some
# such outputs have no net at all.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated 0
set dangling 0
set annotation [open $out/annotation.rpt]
foreach line [split [read $annotation] \n] {
    if {$line eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} {
        error "unparsed line in $out/annotation.rpt: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ni {"" NULL}} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads]} {
        incr unannotated
        puts $results "unannotated [get_full_name $pin]"
    } else {
        incr dangling
    }
}
close $annotation
puts $results "annotation $unannotated $dangling"

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 2 > $out/hold.rpt
report_clock_skew -digits 2 > $out/skew.rpt
report_clock_skew -hold -digits 2 >> $out/skew.rpt

puts $results [format "slack setup %.2f %.2f" [worst_slack -max] [total_negative_slack -max]]
puts $results [format "slack hold %.2f %.2f" [worst_slack -min] [total_negative_slack -min]]
foreach {check side} {setup max hold min} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts $results [format "worst %s %.2f %s %s" $check [sta::time_sta_ui [$end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# A register that no clock edge reaches would pass every check unseen. The
# timer's own check counts those behind a blocked clock gate as clocked.
# Spare flip-flops have their clock pin on a tie cell, and are counted apart.
# A spare flip-flop that a fix has hung on a clock leaf is a register.
set unclocked {}
set spares {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path in {"" NULL}} {
        if {[regexp {(^|/)spare_[^/]*$} [get_full_name [$pin instance]]]} {
            lappend spares $name
        } else {
            lappend unclocked $name
        }
    }
}
set report [open $out/clocks.rpt w]
puts $report "[llength $unclocked] register clock pins without a rising clock edge"
puts $report [join $unclocked \n]
puts $report "[llength $spares] spare flip-flop clock pins, counted apart"
puts $report [join $spares \n]
close $report
puts $results "unclocked [llength $unclocked]"
puts $results "spare_clocks [llength $spares]"

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------
# Every path through a partition pin but its clock. Clock arrivals are
# those of the rising edge at the launch and capture registers, late for
# setup and early for hold, without the common-path credit.
proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

proc launch_arrival {start side} {
    set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
    if {[llength $clock_pin] != 1} {
        return -
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $side]
    if {$path eq "NULL"} {
        return -
    }
    ps [$path arrival]
}

proc boundary_paths {partition pins side} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count $::path_count \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set start [get_property $end startpoint]
        set from [get_full_name $start]
        set to [get_full_name [get_property $end endpoint]]
        if {[string match $partition/* $from]} {
            set direction out
        } elseif {[string match $partition/* $to]} {
            set direction in
        } else {
            set direction through
        }
        set launch -
        if {[string first / $from] >= 0} {
            set launch [launch_arrival $start $side]
        }
        set capture [ps [$end target_clk_delay]]
        puts $::results "path $partition $side $direction [ps [$end slack]] $launch $capture $from $to"
    }
    return [llength $ends]
}

file delete $out/boundary_setup.rpt $out/boundary_hold.rpt
foreach partition $partitions {
    set pins {}
    foreach pin [get_pins $partition/*] {
        if {[get_full_name $pin] ne "$partition/clk"} {
            lappend pins $pin
        }
    }
    set count [boundary_paths $partition $pins max]
    incr count [boundary_paths $partition $pins min]
    if {$count == 0} {
        error "no timed path crosses the pins of $partition"
    }
    report_checks -through $pins -path_delay max -group_path_count 3 -sort_by_slack \
        -format full_clock_expanded -digits 2 >> $out/boundary_setup.rpt
    report_checks -through $pins -path_delay min -group_path_count 3 -sort_by_slack \
        -format full_clock_expanded -digits 2 >> $out/boundary_hold.rpt
}

foreach report {annotation clocks setup hold skew boundary_setup boundary_hold} {
    if {![file isfile $out/$report.rpt] || [file size $out/$report.rpt] == 0} {
        error "$out/$report.rpt is missing or empty"
    }
}
puts $results "end"
close $results
