set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# flop swap
# every DFFHQN becomes the SDFH of the same drive and flavour. Odb swaps only between
# masters with the same pins, so a new instance takes over the name and the nets.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} { lappend skipped "[$inst getName] ($master)" }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 4 "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "scan swap: $swapped flops replaced"
foreach name $skipped {
  utl::warn FLW 5 "not a scan flop: $name"
}
