# ============================================================================
# scan_swap.tcl  --  replaces flip-flops by their scan twins
# ============================================================================

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# The twins keep D, CLK and QN, and add SE and SI. Reset synchronizers have
# an asynchronous clear, which no scan flop has, so they keep their cells.
set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
    DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_skip {*rst_sync*}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    if {![dict exists $scan_twins $old] || [string match $scan_skip $name]} {
        continue
    }
    set new [$db findMaster [dict get $scan_twins $old]]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"
