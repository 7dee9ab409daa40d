# clock wires are estimated on M5, where the tree's trunks run
set_wire_rc -clock -layer M5
