# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the chip grid's M8 and M9 straps as supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# The leaf macros draw about 2.6 uW/um2 through M4 pins that only the M5 straps reach, so M5 repeats
# at 2.7 um and M6 at 10.8 um; the M5 offset keeps every pair clear of a macro edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.62
# M6 straps are sparse so that signals cross the leaf columns east to west on M6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# vias; from M6 up the cut pitch keeps the stacks within the via spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The 64-bit tree macros draw about 7 mA each through a 17 um wide column, so they get M6 and
# M7 straps at twice the core grid's density; signals over the tree block run north to south.
define_pdn_grid -name tree_macros -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_256x64} -halo 1.0
add_pdn_stripe -grid tree_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid tree_macros -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tree_macros -layers {M4 M5}
add_pdn_connect -grid tree_macros -layers {M5 M6}
add_pdn_connect -grid tree_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tree_macros -layers {M7 M8} -cut_pitch 0.078

# leaf macros: their M4 supply stripes meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}
