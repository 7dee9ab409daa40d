# every DFFHQN flop becomes its SDFH twin under the same name; SI stays open until stitching
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 721 "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  utl::error FLW 722 "$left flops have no scan twin"
}
puts "scan swap: $swapped flops now SDFH"
