# ECO 3: the late revision reads revision 3 in ID. Metal and vias only: read data bit 1 also
# rises on an ID read, through a spare inverter and NAND gate beside its register.

read_db $::env(START_ODB)
source $::env(FLOW_DIR)/eco_layout.tcl
source $::env(POINTS)

source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental

set register [eco_register "u_control.read_data\[1\]"]
lassign [$register getLocation] x y

# bit 1 becomes data | id_read, as a NAND of their complements
set data [eco_find_net [lindex $::eco_point(data) 0]]
set data_n [eco_spare_gate INV eco3_data_n [list A $data] $x $y]
if {[info exists ::eco_point(id_read)]} {
  lassign $::eco_point(id_read) name polarity
  set id_read_n [eco_find_net $name]
  if {$polarity eq "true"} {
    set id_read_n [eco_spare_gate INV eco3_id_read_n [list A $id_read_n] $x $y]
  }
} else {
  error "no ID read net in the points"
}
set bit [eco_spare_gate NAND2 eco3_read_data_1 [list A $data_n B $id_read_n] $x $y]
eco_connect $register D $bit

eco_route_only
write_db $::env(OUT_ODB)
