# ECO 2: a walk that leaves level 10 with a node child fails. The failure travels beside the
# partition bit through the leaf and the priority stages, turns the key's result into a miss,
# and sets a sticky flag in STATUS bit 1.
# The scan flops have only an inverted output (QN), so each stage takes the stage before
# through an inverter, and the gates below are written for the inverted values.

read_db $::env(START_ODB)
source $::env(FLOW_DIR)/eco_layout.tcl
source $::env(POINTS)

remove_fillers
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# level 10 keeps the leaf bits of both children (node bits 40 and 56)
set bank [eco_find_cell u_level10.u_bank.u_ram]
foreach {side bit} {left 40 right 56} {
  set net [eco_pin_net $bank "rd_out\[$bit\]"]
  if {$net eq "NULL"} {
    set net [eco_net eco2_node_$bit]
    eco_connect $bank "rd_out\[$bit\]" $net
  }
  set node($side) $net
}
set done_n [eco_pin_net [eco_register u_level10.u_logic.g_carry.done_q] QN]
set take_left_n [eco_pin_net [eco_register u_level10.u_logic.take_left_q] QN]
set child_neighbour [eco_register "u_level10.u_logic.left_child_q\[7\]"]

# a finished walk keeps its bucket in the left child, so its leaf bit is set
set node_left_n [eco_gate INVx1_ASAP7_75t_L eco2_node_left_n [list A $node(left)]]
set left_leaf [eco_gate NAND2xp5_ASAP7_75t_L eco2_left_leaf [list A $done_n B $node_left_n]]
set left_n [eco_flop "u_level10.u_logic.left_child_q\[8\]\$_DFF_P_" $left_leaf $child_neighbour]
set right_n [eco_flop "u_level10.u_logic.right_child_q\[8\]\$_DFF_P_" $node(right) $child_neighbour]

# the chosen child's leaf bit clear is a failure
set take_left [eco_gate INVx1_ASAP7_75t_L eco2_take_left [list A $take_left_n]]
set failure [eco_gate AO22x1_ASAP7_75t_L eco2_failure [list A1 $take_left A2 $left_n B1 $take_left_n B2 $right_n]]

# beside the partition bit: leaf read, data and match stages, then the two priority rounds and the bucket
set previous_n [eco_flop "u_leaf.read_fail\$_DFF_P_" $failure [eco_register u_leaf.read_part]]
foreach {stage neighbour} {
  u_leaf.data_fail u_leaf.data_part
  u_leaf.match_fail u_leaf.match_part
  u_resolve.first_fail u_resolve.first_part
  u_resolve.second_fail u_resolve.second_part
  u_resolve.bucket_fail u_resolve.bucket_part
} {
  set name [lindex [split $stage .] 1]
  set value [eco_gate INVx1_ASAP7_75t_L eco2_${name}_next [list A $previous_n]]
  set previous_n [eco_flop "$stage\$_DFF_P_" $value [eco_register $neighbour]]
}
set bucket_fail_n $previous_n

# partition 0's failure waits with its bucket result
set bucket_fail [eco_gate INVx1_ASAP7_75t_L eco2_waiting_fail [list A $bucket_fail_n]]
set waiting_fail_n [eco_flop "u_resolve.waiting_fail\$_DFF_P_" $bucket_fail [eco_register "u_resolve.waiting_q\[10\]"]]

# a failed key loads a miss: every result register but the tag takes its old input and no failure
set result_registers [list [eco_register u_resolve.result_hit]]
for {set bit 0} {$bit < 10} {incr bit} {
  lappend result_registers [eco_register "u_resolve.result_rule\[$bit\]"]
}
foreach register $result_registers {
  set name [string map {\\ {} . _ [ _ ] {}} [lindex [split [$register getName] \$] 0]]
  set old [eco_pin_net $register D]
  set term [$register findITerm D]
  $term disconnect
  lappend ::eco_touched_nets $old
  set gated [eco_gate AND3x1_ASAP7_75t_L eco2_$name [list A $old B $bucket_fail_n C $waiting_fail_n]]
  eco_connect $register D $gated
}

# the key's result is loaded in the partition 1 slot of a valid bucket
set bucket_valid_n [eco_pin_net [eco_register u_resolve.bucket_valid] QN]
set bucket_part_n [eco_pin_net [eco_register u_resolve.bucket_part] QN]
set walk_failure [eco_gate AOI211x1_ASAP7_75t_L eco2_walk_failure \
  [list A1 $bucket_fail_n A2 $waiting_fail_n B $bucket_valid_n C $bucket_part_n]]

# sticky flag: set by a failure, cleared by a STATUS write with bit 1 set, and by the core reset
lassign $::eco_point(reset) reset_name reset_polarity
set reset [eco_find_net $reset_name]
if {$reset_polarity ne "true"} {
  set reset [eco_gate INVx1_ASAP7_75t_L eco2_reset [list A $reset]]
}
lassign $::eco_point(status_select) select_name select_polarity
set select [eco_find_net $select_name]
if {$select_polarity ne "true"} {
  set select [eco_gate INVx1_ASAP7_75t_L eco2_status_select [list A $select]]
}
set perform [eco_pin_net [eco_find_cell u_control.u_read_gate.u_icg] ENA]
set write_n [eco_pin_net [eco_register u_control.access_write] QN]
set write [eco_gate INVx1_ASAP7_75t_L eco2_write [list A $write_n]]
set data_n [eco_pin_net [eco_register "u_control.access_data\[1\]"] QN]
set data [eco_gate INVx1_ASAP7_75t_L eco2_data [list A $data_n]]
set clear [eco_gate AND4x1_ASAP7_75t_L eco2_clear [list A $perform B $write C $select D $data]]

set flag_neighbour [eco_register u_control.overrun_flag]
set flag_cell [eco_cell SDFHx1_ASAP7_75t_L "u_control.failure_flag\$_SDFFE_PP0P_"]
eco_anchor $flag_cell $flag_neighbour
eco_connect $flag_cell CLK [eco_pin_net $flag_neighbour CLK]
eco_connect $flag_cell QN [eco_net eco2_flag_n]
eco_scan_insert $flag_cell $flag_neighbour
set flag_n [eco_pin_net $flag_cell QN]
set hold [eco_gate NOR2x1_ASAP7_75t_L eco2_hold [list A $flag_n B $clear]]
set next_n [eco_gate NOR2x1_ASAP7_75t_L eco2_next_n [list A $walk_failure B $hold]]
set next [eco_gate NOR2x1_ASAP7_75t_L eco2_next [list A $reset B $next_n]]
eco_connect $flag_cell D $next

# STATUS reads the flag in bit 1
set flag [eco_gate INVx1_ASAP7_75t_L eco2_flag [list A $flag_n]]
set read_register [eco_register "u_control.read_data\[1\]"]
set old [eco_pin_net $read_register D]
set term [$read_register findITerm D]
$term disconnect
lappend ::eco_touched_nets $old
set status_read [eco_gate AND3x1_ASAP7_75t_L eco2_status_read [list A $write_n B $select C $flag]]
set read_next [eco_gate OR2x2_ASAP7_75t_L eco2_read_data_1 [list A $old B $status_read]]
eco_connect $read_register D $read_next

eco_place_and_route $::env(FILL_CELLS)
write_db $::env(OUT_ODB)
