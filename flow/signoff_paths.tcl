# Sign-off's timing state of one routed layout, mode and corner, read again to report the worst
# path of each class (scripts/path_classes.py writes the report commands). It runs in the open
# timer that sign-off uses, whose database it reads: the router's timer reads the output ports up
# to 17 ps apart from sign-off, and the composition must add up to sign-off's slack.
set run $::env(SIGNOFF_RUN)
set corner $::env(LIB_CORNER)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

# sign-off's own copies of the sequential views, the kit's others and the macros'
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib.gz
  }
  read_liberty $run/liberty$nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256} {
  read_liberty $nldm/$macro.lib
}

read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run/timing/$::env(MODE)/$corner/effective.sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source $::env(CLASSES_TCL)
