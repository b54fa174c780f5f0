# ============================================================================
# chan_edit.tcl  --  release 1.1 edit of the channel partition
# ============================================================================

# The edit adds the skip of chan_seq to the 1.0 netlist. Every change is made
# at the D pins of the registers that the skip touches: the 1.0 logic still
# computes the next state without the skip, and new gates between its nets
# and those pins apply the skip. This is exactly the 1.1 RTL, in which the
# skip acts on the next state after the sample beat. Registers keep the
# 1.0 polarity, so a register's value is the complement of its QN pin.

# ----------------------------------------------------------------------------
# Registers and nets of the 1.0 netlist
# ----------------------------------------------------------------------------
proc reg {name} {
    return [eco_inst "$name\$_SDFF_PP0_"]
}

proc reg_enabled {name} {
    return [eco_inst "$name\$_SDFFE_PP0P_"]
}

set valid_n  [eco_pin_net [reg dec_valid_r] QN]
set last_n   [eco_pin_net [reg dec_last_r] QN]
set dsym0_n  [eco_pin_net [reg {dec_sym_r[0]}] QN]
set dsym1_n  [eco_pin_net [reg {dec_sym_r[1]}] QN]
set head_n   [eco_pin_net [reg u_seq.head_buf] QN]
foreach buffer {0 1} {
    foreach bit {0 1} {
        set state_n($buffer,$bit) [eco_pin_net [reg "u_seq.buf_state\[$buffer\]\[$bit\]"] QN]
        set state_d($buffer,$bit) [eco_pin_net [reg "u_seq.buf_state\[$buffer\]\[$bit\]"] D]
        set sym_n($buffer,$bit)   [eco_pin_net [reg_enabled "u_seq.buf_sym\[$buffer\]\[$bit\]"] QN]
    }
}
set head_d     [eco_pin_net [reg u_seq.head_buf] D]
set due_d      [eco_pin_net [eco_inst {u_seq.read_due$_SDFF_PP1_}] D]
set k10_d      [eco_pin_net [reg {u_seq.k_cur[10]}] D]
foreach index {0 1 2 3} {
    set select_d($index) [eco_pin_net [reg "u_seq.read_sel\[$index\]"] D]
}

# The reset is taken from the net of its buffer tree whose driver lies
# nearest the sequencer, to keep the new reset wires short.
set reset_nets [list [$block findNet rst_n]]
if {[lindex $reset_nets 0] eq "NULL"} {
    error "chan_edit.tcl: no net rst_n"
}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
    foreach iterm [[lindex $reset_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend reset_nets [eco_pin_net $inst Y]
        }
    }
}
lassign [[reg u_seq.head_buf] getLocation] head_x head_y
set reset ""
set nearest ""
foreach net [lrange $reset_nets 1 end] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set reset $net
            }
        }
    }
}
if {$reset eq ""} {
    error "chan_edit.tcl: the reset has no buffer tree"
}
puts "eco: reset taken from [$reset getName], [expr {$nearest / 1000.0}] um from head_buf"

# ----------------------------------------------------------------------------
# Decision, head and distance
# ----------------------------------------------------------------------------
set valid [eco_gate valid INVx1 [list A $valid_n]]
set last  [eco_gate last INVx1 [list A $last_n]]
set head  [eco_gate head INVx1 [list A $head_n]]

# Full buffers: state 2'b10
foreach buffer {0 1} {
    set low [eco_gate state${buffer}_low INVx1 [list A $state_n($buffer,0)]]
    set full($buffer) [eco_gate full$buffer NOR2x1 [list A $state_n($buffer,1) B $low]]
}
set head_valid [eco_gate head_valid OR2x2 [list A $full(0) B $full(1)]]

# Head symbol, complemented
foreach bit {0 1} {
    set head_sym_n($bit) [eco_gate head_sym${bit}_n AO22x1 \
        [list A1 $head B1 $head_n A2 $sym_n(1,$bit) B2 $sym_n(0,$bit)]]
}

# d = head symbol - decision symbol, mod 4. d = 3 when bit 0 differs and
# bit 1 differs by the decision's bit 0, the borrow of bit 0.
set differ0 [eco_xor differ0 $head_sym_n(0) $dsym0_n]
set differ1 [eco_xor differ1 $head_sym_n(1) $dsym1_n]
set borrow1 [eco_xnor borrow1 $differ1 $dsym0_n]
set distance3 [eco_gate distance3 AND2x2 [list A $differ0 B $borrow1]]
set distance0 [eco_gate distance0 NOR2x1 [list A $differ0 B $differ1]]

# ----------------------------------------------------------------------------
# Symbol start and in-step registers
# ----------------------------------------------------------------------------
# sym_start: the decision before was a decN_last
# The registers' feedback is connected once they exist.
set start_feedback [eco_new_net eco11_sym_start_feedback]
set start_hold [eco_gate sym_start_hold AO22x1 [list A1 $valid A2 $last B1 $valid_n B2 $start_feedback]]
set start_d    [eco_gate sym_start_d AND2x2 [list A $start_hold B $reset]]
set start_q_n  [eco_register {u_seq.sym_start$_SDFFE_PP0P_} [reg dec_last_r] $start_d]
set start_q    [eco_gate sym_start INVx1 [list A $start_q_n]]
eco_reconnect [eco_inst eco11_sym_start_hold] B2 $start_q
odb::dbNet_destroy $start_feedback

# in_step: a decN_last has released a head at d = 0 since the core reset
set step_feedback [eco_new_net eco11_in_step_feedback]
set release  [eco_gate release AND4x1 [list A $valid B $last C $head_valid D $distance0]]
set step_set [eco_gate in_step_set OR2x2 [list A $step_feedback B $release]]
set step_d   [eco_gate in_step_d AND2x2 [list A $step_set B $reset]]
set step_q_n [eco_register {u_seq.in_step$_SDFFE_PP0P_} [reg u_seq.head_buf] $step_d]
set step_q   [eco_gate in_step INVx1 [list A $step_q_n]]
eco_reconnect [eco_inst eco11_in_step_set] A $step_q
odb::dbNet_destroy $step_feedback

# ----------------------------------------------------------------------------
# Skip
# ----------------------------------------------------------------------------
# skip = decision, head, d = 3, in step, at a symbol start or a decN_last,
# and out of reset
set start_or_last [eco_gate start_or_last NAND2x1 [list A $start_q_n B $last_n]]
set skip_head [eco_gate skip_head AND3x1 [list A $valid B $head_valid C $distance3]]
set skip_step [eco_gate skip_step AND3x1 [list A $step_q B $start_or_last C $reset]]
set skip      [eco_gate skip AND2x2 [list A $skip_head B $skip_step]]
set skip_n    [eco_gate skip_n INVx1 [list A $skip]]

# ----------------------------------------------------------------------------
# Buffer states and head
# ----------------------------------------------------------------------------
# The skipped head is emptied, and the other buffer becomes the head.
set keep(0) [eco_gate keep0 NAND2x1 [list A $skip B $head_n]]
set keep(1) [eco_gate keep1 NAND2x1 [list A $skip B $head]]
foreach buffer {0 1} {
    foreach bit {0 1} {
        set next [eco_gate state${buffer}_${bit}_d AND2x2 [list A $state_d($buffer,$bit) B $keep($buffer)]]
        eco_reconnect [reg "u_seq.buf_state\[$buffer\]\[$bit\]"] D $next
    }
}
set head_next [eco_xor head_d $head_d $skip]
eco_reconnect [reg u_seq.head_buf] D $head_next

# ----------------------------------------------------------------------------
# Sample read select
# ----------------------------------------------------------------------------
# After a skip the head has changed, so a read is due, and the select takes
# the other buffer if its next state is full.
set due_next [eco_gate read_due_d OR2x2 [list A $due_d B $skip]]
eco_reconnect [eco_inst {u_seq.read_due$_SDFF_PP1_}] D $due_next

foreach buffer {0 1} {
    set high_n [eco_gate next${buffer}_high_n INVx1 [list A $state_d($buffer,1)]]
    set full_next($buffer) [eco_gate full_next$buffer NOR2x1 [list A $high_n B $state_d($buffer,0)]]
}
set other_full [eco_gate other_full AO22x1 [list A1 $head A2 $full_next(0) B1 $head_n B2 $full_next(1)]]
set k10_n [eco_gate k10_n INVx1 [list A $k10_d]]
# {new head, k[10]} = 0, 1, 2, 3, with the new head the complement of head_buf
foreach {index new_head_pin_net half} [list 0 $head $k10_n 1 $head $k10_d 2 $head_n $k10_n 3 $head_n $k10_d] {
    set select [eco_gate select$index AND3x1 [list A $other_full B $new_head_pin_net C $half]]
    set next [eco_gate read_sel${index}_d AO22x1 [list A1 $skip A2 $select B1 $skip_n B2 $select_d($index)]]
    eco_reconnect [reg "u_seq.read_sel\[$index\]"] D $next
}

# ----------------------------------------------------------------------------
# Debit
# ----------------------------------------------------------------------------
# One pulse for each skip, out on a new pin of the spine edge. A skip on a
# decN_last also returns that decN_last's credit through the 1.0 logic,
# which is left as it is.
set debit_q_n [eco_register {u_seq.debit$_SDFF_PP0_} [reg u_seq.credit] $skip]

set debit_net [eco_new_net debit]
set debit_drive [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco11_debit_out]
set debit_inv [eco_gate debit INVx1 [list A $debit_q_n]]
[$debit_drive findITerm A] connect $debit_inv
[$debit_drive findITerm Y] connect $debit_net
lappend eco_cells $debit_drive

# The edge pins stand on every second M4 track. The new pin goes two tracks
# past the last pin of the spine edge, so that every 1.0 pin keeps its
# neighbours, and that track and the ones beside it must be free.
set busy_box [lindex [[lindex [[$block findBTerm busy] getBPins] 0] getBoxes] 0]
set pin_layer [$busy_box getTechLayer]
set pitch [$pin_layer getPitch]
set last_box $busy_box
foreach other [$block getBTerms] {
    foreach other_pin [$other getBPins] {
        foreach box [$other_pin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer && [$box xMax] == [$busy_box xMax] && [$box yMin] > [$last_box yMin]} {
                set last_box $box
            }
        }
    }
}
set pin_box [list [$last_box xMin] [expr {[$last_box yMin] + 2 * $pitch}] [$last_box xMax] \
    [expr {[$last_box yMax] + 2 * $pitch}]]
if {[lindex $pin_box 3] > [[$block getDieArea] yMax]} {
    error "chan_edit.tcl: no track left past the last pin of the spine edge"
}
foreach other [$block getBTerms] {
    foreach other_pin [$other getBPins] {
        foreach box [$other_pin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer && [$box xMax] > [lindex $pin_box 0] && [$box xMin] < [lindex $pin_box 2]
                    && [$box yMax] + $pitch > [lindex $pin_box 1] && [$box yMin] - $pitch < [lindex $pin_box 3]} {
                error "chan_edit.tcl: the debit track is taken by [$other getName]"
            }
        }
    }
}
set bterm [odb::dbBTerm_create $debit_net debit]
$bterm setIoType OUTPUT
$bterm setSigType SIGNAL
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $pin_layer {*}$pin_box
$bpin setPlacementStatus PLACED
