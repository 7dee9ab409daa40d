# Wire values for every stage of the flow (the flow's LAYER_PARASITICS_FILE, set in tools.mk).
# The platform's layer values come first; the router's estimates then follow the extraction rules
# that the routed layout is timed with, and keep following them when the platform's scripts set
# wire values again (-flow). The cuts get the resistances that extraction gives them.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
