# ============================================================================
# check_handoff.tcl  --  reads back the handoff views of both levels
# ============================================================================
# HANDOFF_STEP views (OpenROAD), liberty (the timer) or link (OpenROAD, with
# HANDOFF_LEVEL), in HANDOFF_ROOT (build/handoff). Every item that can't be
# read counts as a failure.

set step     $::env(HANDOFF_STEP)
set platform $::env(PLATFORM_DIR)
set handoff  [expr {[info exists ::env(HANDOFF_ROOT)] ? $::env(HANDOFF_ROOT) : "build/handoff"}]
set levels   {yice_chan yice_top}
set corners  {ss tt ff}
set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

proc view {level suffix} {
    set file $::handoff/$level/$level$suffix
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
        return ""
    }
    return $file
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ----------------------------------------------------------------------------
# Expected ports
# ----------------------------------------------------------------------------
# Port budgets of the top: the north ports against clk_core_out at its pin,
# the FFT stream against clk_fft.
proc top_budgets {} {
    set checked {}
    set launched {}
    for {set channel 0} {$channel < 4} {incr channel} {
        lappend checked {*}[list dec${channel}_valid dec${channel}_last] \
            {*}[bus dec${channel}_data 16] {*}[bus dec${channel}_sym 2]
        lappend launched dec${channel}_ready llr${channel}_valid {*}[bus llr${channel}_data 40]
    }
    set stream [list fft_valid {*}[bus fft_data 64] {*}[bus fft_tag 16]]
    list [list clk_core_out $checked $launched] [list clk_fft $stream fft_ready]
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
proc liberty_bits {cell} {
    set names {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            continue
        } elseif {[$port is_bus] || [$port is_bundle]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [[$members next] name]
            }
            $members finish
        } else {
            lappend names [$port name]
        }
    }
    $ports finish
    return $names
}

proc liberty_arcs {cell} {
    set arcs {}
    foreach set [$cell timing_arc_sets] {
        set from [$set from]
        if {$from eq "NULL"} {
            continue
        }
        dict set arcs [list [$from name] [[$set to] name] [$set role]] 1
    }
    return $arcs
}

proc missing_arcs {arcs clock pins roles} {
    set missing {}
    foreach pin $pins {
        foreach role $roles {
            if {![dict exists $arcs [list $clock $pin $role]]} {
                lappend missing "$pin ($role)"
            }
        }
    }
    return $missing
}

# Pins of every corner, for the LEF to be compared with
set liberty_pins {}

proc check_liberty {level corner} {
    set file [view $level _$corner.lib]
    if {$file eq ""} {
        return
    }
    if {[catch {read_liberty $file} message]} {
        fail "$file does not load: $message"
        return
    }
    set cell [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
    if {$cell eq ""} {
        fail "$file has no cell $level in library ${level}_$corner"
        return
    }
    set pins [liberty_bits $cell]
    dict set ::liberty_pins $level $corner [lsort $pins]
    set arcs [liberty_arcs $cell]

    if {$level eq "yice_top"} {
        set groups [top_budgets]
    } else {
        set inputs {}
        set outputs {}
        foreach pin $pins {
            set direction [sta::liberty_port_direction [$cell find_liberty_port $pin]]
            if {$pin in {clk scan_en}} {
                continue
            } elseif {$direction eq "input"} {
                lappend inputs $pin
            } elseif {$direction eq "output"} {
                lappend outputs $pin
            }
        }
        set groups [list [list clk $inputs $outputs]]
    }

    foreach group $groups {
        lassign $group clock checked launched
        set absent [lmap pin [concat $clock $checked $launched] {
            expr {$pin in $pins ? [continue] : $pin}
        }]
        if {[llength $absent]} {
            fail "$file lacks pins [lrange $absent 0 9]"
            continue
        }
        # The partition's scan inputs have their setup waived in func.
        set setup_pins [lsearch -all -inline -not -glob $checked {scan_in*}]
        set missing [concat \
            [missing_arcs $arcs $clock $setup_pins setup] \
            [missing_arcs $arcs $clock $checked hold] \
            [missing_arcs $arcs $clock $launched {{Reg Clk to Q}}]]
        if {[llength $missing]} {
            fail "$file against $clock lacks [llength $missing] arcs: [lrange $missing 0 9]"
        } else {
            pass "$file: [llength $checked] inputs with setup and hold, [llength $launched] outputs with\
                clock to output, against $clock"
        }
    }
    if {$level eq "yice_top"} {
        set self [dict filter $arcs key {clk_core_out clk_core_out *}]
        if {[dict size $self]} {
            fail "$file times clk_core_out against itself"
        }
    }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
proc check_lef {level} {
    set file [view $level .lef]
    if {$file eq ""} {
        return
    }
    if {[catch {read_lef $file} message]} {
        fail "$file does not load: $message"
        return
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "$file has no macro $level"
        return
    }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
        fail "$file: $level is [$master getType], $width x $height um"
    }

    set supplies {VDD POWER VSS GROUND}
    if {$level eq "yice_top"} {
        lappend supplies VDDPLL POWER
    }
    set signals {}
    set layers {}
    set bare {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {[dict exists $supplies $name]} {
            if {$type ne [dict get $supplies $name]} {
                fail "$file: $name is $type, not [dict get $supplies $name]"
            }
            set supplies [dict remove $supplies $name]
        } elseif {$type in {POWER GROUND}} {
            fail "$file: unexpected supply pin $name"
        } else {
            lappend signals $name
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    dict incr layers [$layer getName]
                    incr shapes
                }
            }
        }
        if {$shapes == 0} {
            lappend bare $name
        }
    }
    if {[dict size $supplies]} {
        fail "$file lacks supply pins [dict keys $supplies]"
    }
    if {[llength $bare]} {
        fail "$file: [llength $bare] pins without a shape on a layer: [lrange $bare 0 9]"
    }
    set obstructions [llength [$master getObstructions]]
    if {$obstructions == 0} {
        fail "$file has no obstruction"
    }

    foreach corner [dict keys [dict get $::liberty_pins $level]] {
        set timing [dict get $::liberty_pins $level $corner]
        if {[lsort $signals] ne $timing} {
            set only_lef [lmap pin $signals {expr {$pin in $timing ? [continue] : $pin}}]
            set only_lib [lmap pin $timing {expr {$pin in $signals ? [continue] : $pin}}]
            fail "$file and the $corner view differ: LEF alone [lrange $only_lef 0 4], Liberty alone\
                [lrange $only_lib 0 4]"
        }
    }
    set pin_layers [join [lmap {layer count} $layers {list $layer $count}] ", "]
    pass "$file: $level $width x $height um, [llength $signals] signal pins, shapes on $pin_layers,\
        $obstructions obstructions"
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Structures with their element counts, and the references to each name
proc gds_structures {file} {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    set size [string length $data]
    set structures {}
    set references {}
    set current ""
    set position 0
    while {$position + 4 <= $size} {
        binary scan $data @${position}Sucu length type
        if {$length < 4} {
            error "$file: broken record at byte $position"
        }
        switch $type {
            6 {
                binary scan $data @[expr {$position + 4}]a[expr {$length - 4}] name
                set current [string trimright $name "\0"]
                dict set structures $current 0
            }
            18 {
                binary scan $data @[expr {$position + 4}]a[expr {$length - 4}] name
                dict incr references [string trimright $name "\0"]
            }
            8 - 9 - 10 - 11 - 12 - 45 {
                dict incr structures $current
            }
            4 {
                return [list $structures $references]
            }
        }
        incr position $length
    }
    error "$file ends without ENDLIB"
}

proc check_gds {level} {
    set file [view $level .gds]
    if {$file eq ""} {
        return
    }
    if {[catch {gds_structures $file} found]} {
        fail "$file does not read: $found"
        return
    }
    lassign $found structures references
    set tops [lmap name [dict keys $structures] {expr {[dict exists $references $name] ? [continue] : $name}}]
    if {$tops ne [list $level]} {
        fail "$file: top cells are {$tops}, not $level"
        return
    }
    if {[dict get $structures $level] == 0} {
        fail "$file: $level is empty"
    }
    set expected [dict create fakeram_256x128 12]
    if {$level eq "yice_top"} {
        dict set expected yice_chan 4
        dict set expected yice_pll 1
    }
    dict for {name count} $expected {
        set placed [expr {[dict exists $references $name] ? [dict get $references $name] : 0}]
        if {$placed != $count} {
            fail "$file: $name placed $placed times, not $count"
        }
    }
    if {$level eq "yice_top" && (![dict exists $structures yice_chan] || [dict get $structures yice_chan] == 0)} {
        fail "$file: the partition's layout is not merged in"
    }
    set empty [lmap name [dict keys $references] {expr {[dict exists $structures $name] ? [continue] : $name}}]
    pass "$file: top cell $level, [dict size $structures] structures, placed [join [lmap {name count} $expected {
        list $count $name}] ", "]"
    if {[llength $empty]} {
        puts "note  $file: [join $empty ", "] placed without a layout of its own (abstract only)"
    }
}

# ----------------------------------------------------------------------------
# SPEF and SDC
# ----------------------------------------------------------------------------
proc check_spef {level} {
    set file [view $level .spef]
    if {$file eq ""} {
        return
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets [regexp -all -line {^\*D_NET } $text]
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design] || $design ne $level} {
        fail "$file: design is not $level"
    } elseif {$nets == 0} {
        fail "$file has no net"
    } else {
        pass "$file: design $design, $nets nets"
    }
}

proc check_sdc {level} {
    foreach mode {func shift} {
        view $level .$mode.sdc
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
proc check_link {level} {
    set netlist [view $level .v]
    set spef [view $level .spef]
    set partition_lef [expr {$level eq "yice_top" ? [view yice_chan .lef] : ""}]
    set partition_lib [expr {$level eq "yice_top" ? [view yice_chan _ss.lib] : ""}]
    if {$netlist eq "" || ($level eq "yice_top" && ($partition_lef eq "" || $partition_lib eq ""))} {
        return
    }

    foreach lef [list lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_R_1x_220121a.lef \
            lef/asap7sc7p5t_28_L_1x_220121a.lef lef/fakeram_256x128.lef] {
        read_lef $::platform/$lef
    }
    read_lef views/yice_pll.lef
    foreach vt {RVT LVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        }
    }
    read_liberty $::platform/lib/NLDM/fakeram_256x128.lib
    read_liberty views/yice_pll_ss.lib
    if {$level eq "yice_top"} {
        read_lef $partition_lef
        read_liberty $partition_lib
    }

    read_verilog $netlist
    if {[catch {link_design $level} message]} {
        fail "$netlist does not link: $message"
        return
    }
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr masters [[$inst getMaster] getName]
    }
    set expected [dict create fakeram_256x128 12]
    if {$level eq "yice_top"} {
        set expected [dict create yice_chan 4 yice_pll 1]
    }
    dict for {name count} $expected {
        set placed [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
        if {$placed != $count} {
            fail "$netlist: $placed instances of $name, not $count"
        }
    }
    if {$level eq "yice_top"} {
        set source [[[[ord::get_db] findMaster yice_chan] getLib] getName]
        if {$source ne [file rootname [file tail $partition_lef]]} {
            fail "$netlist: yice_chan comes from $source, not from $partition_lef"
        }
    }
    set untimed {}
    dict for {name count} $masters {
        set master [[ord::get_db] findMaster $name]
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]}
        }]
        if {[llength $signals] && [llength [get_lib_cells -quiet */$name]] == 0} {
            lappend untimed $name
        }
    }
    if {[llength $untimed]} {
        fail "$netlist: no timing view for [join $untimed ", "]"
    }
    pass "$netlist: links as $level, [dict size $masters] masters,\
        [join [lmap {name count} $expected {list $count $name}] ", "]"

    if {$spef ne ""} {
        if {[catch {read_spef $spef} message]} {
            fail "$spef does not annotate $level: $message"
        } else {
            with_output_to_variable report {report_parasitic_annotation -report_unannotated}
            if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
                fail "$spef: no annotation report"
            } else {
                # Outputs that drive nothing, such as an adder's unused
                # carry, have no net to annotate.
                set loaded {}
                foreach name [regexp -all -inline -line {^ (\S+)$} $report] {
                    if {[string index $name 0] eq " "} {
                        continue
                    }
                    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
                    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
                    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                        lappend loaded $name
                    }
                }
                if {[llength $loaded]} {
                    fail "$spef leaves [llength $loaded] loaded drivers of $level unannotated: [lrange $loaded 0 9]"
                } else {
                    pass "$spef annotates every loaded driver of $level ($unannotated drive nothing)"
                }
            }
        }
    }

    set clocks [dict create \
        yice_chan,func {clk_core} yice_chan,shift {clk_core} \
        yice_top,func {clk_core clk_core_out clk_fft clk_ref} yice_top,shift {clk_core_out clk_fft clk_ref}]
    foreach mode {func shift} {
        set sdc [view $level .$mode.sdc]
        if {$sdc eq ""} {
            continue
        }
        if {[catch {read_sdc $sdc} message]} {
            fail "$sdc does not read on the netlist: $message"
            continue
        }
        set names [lsort [lmap clock [all_clocks] {get_name $clock}]]
        set wanted [dict get $clocks $level,$mode]
        set absent [lmap clock $wanted {expr {$clock in $names ? [continue] : $clock}}]
        if {[llength $absent]} {
            fail "$sdc lacks clocks $absent"
        } else {
            pass "$sdc reads on the netlist, clocks [join $names ", "]"
        }
    }
}

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
set failed [catch {
    switch $step {
        views {
            read_lef $platform/lef/asap7_tech_1x_201209.lef
            foreach level $levels {
                foreach corner $corners {
                    check_liberty $level $corner
                }
                check_lef $level
                check_gds $level
                check_spef $level
                check_sdc $level
            }
        }
        liberty {
            foreach level $levels {
                foreach corner $corners {
                    check_liberty $level $corner
                }
            }
        }
        link {
            check_link $::env(HANDOFF_LEVEL)
        }
        default {
            error "unknown step $step"
        }
    }
} message]
if {$failed} {
    fail "$step: $message"
}

if {$failures} {
    puts "check_handoff $step: $failures failed"
    exit 1
}
puts "check_handoff $step: passed"
