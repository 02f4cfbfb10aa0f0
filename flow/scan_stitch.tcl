set block [ord::get_db_block]

source [file join [file dirname [info script]] netlist_trace.tcl]

# scan flops by domain
set flops [dict create clk {} ring_clk {}]
set ::domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FLW 6 "[$inst getName] is clocked from '$port', not from clk or ring_clk"
  }
  dict lappend flops $port $inst
  dict set ::domain_of [$inst getName] $port
}

# serpentine order
# flops are taken in strips 10 um high, west to east and east to west in turn, so that each
# link of a chain is short.
proc serpentine {insts} {
  set strip [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# port buffers
# ports that had no load or only a tie cell were left unbuffered by the placer, so their
# buffers are made here, on the rows next to the pin.
proc port_buffer {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "[regsub -all {[^A-Za-z0-9]} $name _]_buffer"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# net seen by the core behind an input port
proc port_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [port_buffer $name]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "[$net getName]_buffered"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# drives an output port from a net through its port buffer. The tie cell that drove the
# port goes.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    set buffer [port_buffer $name]
    if {$driver ne ""} { odb::dbInst_destroy $driver }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
}

# chain ends
# each chain starts on the free flop of its domain nearest its scan input pin and ends on
# the one nearest its scan output pin, so that its port paths stay short. The link from the
# serpentine to that end flop is a shift path only. A synchronizer's first stage never ends
# a chain.
proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_nearest {var name {skip_first_stages 0}} {
  upvar $var insts
  lassign [pin_location $name] x y
  set best -1
  set best_distance 0
  set index 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {($best < 0 || $distance < $best_distance) && !($skip_first_stages && [first_stage $inst])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 8 "no flop can end the chain of $name"
  }
  set inst [lindex $insts $best]
  set insts [lreplace $insts $best $best]
  return $inst
}

proc chain_ends {var chains} {
  upvar $var insts
  set ends {}
  foreach chain $chains {
    lappend ends [list [take_nearest insts "scan_in\[$chain\]"] [take_nearest insts "scan_out\[$chain\]" 1]]
  }
  return $ends
}

# chains
# chains 0 to 6 share the clk flops in serpentine order, chain 7 takes the ring_clk flops.
set core_flops [dict get $flops clk]
set core_ends [chain_ends core_flops {0 1 2 3 4 5 6}]
set core_flops [serpentine $core_flops]
set ring_flops [dict get $flops ring_clk]
set ring_ends [chain_ends ring_flops 7]
set ring_flops [serpentine $ring_flops]

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lassign [lindex $core_ends $chain] head tail
  lappend chains [concat [list $head] [lrange $core_flops $first $last] [list $tail]]
}
lassign [lindex $ring_ends 0] head tail
lappend chains [concat [list $head] $ring_flops [list $tail]]

set chain 0
foreach members $chains {
  set length [llength $members]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"]
      $output connect $previous
    }
  }
  drive_port "scan_out\[$chain\]" $previous
  utl::report "scan chain $chain: $length flops on [dict get $::domain_of [[lindex $members 0] getName]]"
  incr chain
}
