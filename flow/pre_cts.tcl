# clock wires are estimated on M5, where the tree's trunks run
set_wire_rc -clock -layer M5
# where the flow names a file of wire values (LAYER_PARASITICS_FILE), it stays in force over the line above
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
}
