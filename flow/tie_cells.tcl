# constant nets
# hierarchical synthesis leaves constants that arrive through module ports as logic, so an
# inverter of a tie cell drove 55 loads over the rounder of u_seq/u_r11_round with 271 ps
# of slew, and the design repair leaves nets with a constant driver alone. Inverters and
# buffers of a tie cell become tie cells, and each constant net is split so that one tie
# cell drives each cluster of its loads.

set ::tie_high TIEHIx1_ASAP7_75t_L
set ::tie_low TIELOx1_ASAP7_75t_L

proc ::tie_value {inst} {
  switch -glob -- [[$inst getMaster] getName] {
    TIEHI* { return 1 }
    TIELO* { return 0 }
    default { return "" }
  }
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc ::fold_constant_inverters {} {
  set block [ord::get_db_block]
  set folded 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF)x} $master -> kind]} continue
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      set driver [net_driver [$input getNet]]
      if {$driver eq "" || [tie_value $driver] eq ""} continue
      set value [expr {$kind eq "INV" ? 1 - [tie_value $driver] : [tie_value $driver]}]
      set output [[$inst getFirstOutput] getNet]
      set location [$inst getLocation]
      set name [$inst getName]
      $input disconnect
      [$inst getFirstOutput] disconnect
      odb::dbInst_destroy $inst
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$value ? $::tie_high : $::tie_low}]] ${name}_tie]
      [$tie getFirstOutput] connect $output
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      incr folded
      set changed 1
    }
  }
  utl::report "constant nets: $folded inverters and buffers of tie cells folded into tie cells"
}

# one tie cell for each cluster of at most count loads within span um
proc ::split_tie_nets {count span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {[tie_value $inst] eq ""} continue
    set output [$inst getFirstOutput]
    if {[$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $loads] <= $count} continue
    set clusters [clock_clusters $loads $count $span]
    lassign [clock_centre [lindex $clusters 0]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      set name [$inst getName]_[incr index]
      set tie [odb::dbInst_create $block [$inst getMaster] $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie getFirstOutput] connect $tie_net
      foreach load $cluster {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $tie_net
      }
      lassign [clock_centre $cluster] x y
      $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $tie setPlacementStatus PLACED
      incr split
    }
  }
  utl::report "constant nets: $split tie cells added to split constant nets"
}
