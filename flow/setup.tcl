# ============================================================================
# setup.tcl  --  views, libraries and wire values for every stage
# ============================================================================

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss"}]
set partition_dir [file dirname $build]/yice_chan

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    views/yice_pll.lef]
if {$level eq "yice_top"} {
    lappend lef_files $partition_dir/yice_chan.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Each group is read at the release that sign-off and flat timing read. At
# FF a pattern also matches a newer SIMPLE RVT release (250407), whose
# tables sign-off never reads.
set library_releases {
    SEQ     220123.lib
    INVBUF  220122.lib.gz
    SIMPLE  211120.lib.gz
    AO      211120.lib.gz
    OA      211120.lib.gz
}

proc corner_libraries {corner} {
    set tag [string toupper $corner]
    set files {}
    foreach vt {RVT LVT} {
        foreach {group release} $::library_releases {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
        }
    }
    lappend files $::platform/lib/NLDM/fakeram_256x128.lib views/yice_pll_$corner.lib
    if {$::level eq "yice_top"} {
        lappend files $::partition_dir/yice_chan_$corner.lib
    }
    return $files
}
set lib_files [corner_libraries $corner]

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------
# The partition gives 52% utilization after routing. Its width is a multiple
# of 0.432 um (8 sites, 9 M5 tracks) and its height of 2.16 um (8 rows, 45 M4
# tracks), so that every copy at the top, mirrored or not, keeps the top's
# rows and its pins stay on the top's M4 tracks. The top outline follows from
# these, the channel between the partitions, the spine and a 2 um edge
# north and south.
set partition_width   178.848
set partition_height  239.76
set partition_channel 12.0
set spine_width       54.0
set top_edge          2.0

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# A later release may read its constraints from a patched copy.
set constraints_dir [expr {[info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : "constraints"}]
set constraints $constraints_dir/$level.func.sdc
set tap_cell    TAPCELL_ASAP7_75t_R
set tap_pitch   25
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

if {$level eq "yice_chan"} {
    set signal_layers M2-M6
    set clock_layers  M4-M6
    set supply_nets   {VDD VSS}
} else {
    set signal_layers M2-M7
    set clock_layers  M4-M7
    set supply_nets   {VDD VSS VDDPLL}
}

# ----------------------------------------------------------------------------
# Stage input
# ----------------------------------------------------------------------------
source flow/checks.tcl

# A stage that sets repair_corners loads each of them, so that its repairs
# hold at every one.
proc open_stage {database} {
    if {[info exists ::repair_corners]} {
        define_corners {*}$::repair_corners
        foreach corner $::repair_corners {
            foreach lib [corner_libraries $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $::lib_files {
            read_liberty $lib
        }
    }
    if {$database eq ""} {
        foreach lef $::lef_files {
            read_lef $lef
        }
        read_verilog $::build/1_synth.v
        link_design $::level
    } else {
        read_db $database
    }
    read_constraints $::constraints
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
