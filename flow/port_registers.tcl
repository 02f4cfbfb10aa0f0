# clock arrival at the registers behind each interface
# the insertion is read at the clock pin of every register that a port reaches or that
# drives a port, on the rising edge of the clock at the port.
proc ::register_clock_pins {direction ports} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  set pins [dict create]
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} { dict set pins [get_full_name $clock_pin] $clock_pin }
    }
  }
  return [dict values $pins]
}

# a database name as an STA pattern
proc ::sta_pattern {name} {
  if {[string first "\\" $name] >= 0} { return $name }
  return [string map {[ \\[ ] \\]} $name]
}

# port register clocks against the mean
# the port budgets count from the mean clock arrival of every register of the clock, midway
# between early and late, and each register on a port path must be clocked near it. The
# port registers of a clock net that are early by more than a margin on average get BUFx12
# buffers in front of their clock pins, one for each step of delay, so that the other
# registers of the net keep their clock. A port register late by more than the margin moves
# to the nearest net of registers within half the margin of the mean that has the same clock
# gate or port behind it, so that the register keeps its enable.
proc ::clock_offset {pin mean corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times [get_name [lindex [get_property $pin clocks] 0]] $corner] * 1e12 - $mean}]
}

# the clock gate or port that drives a clock net through buffers and inverters, and the
# parity of the inverters on the way. A clock gate is named by its enables and its own
# source, so that the clones of one gate count as one.
proc ::clock_source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [list [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enables {}
      foreach pin {ENA SE} {
        set enable [[$inst findITerm $pin] getNet]
        lappend enables [expr {$enable eq "NULL" ? "" : [$enable getName]}]
      }
      return [list $enables [clock_source [[$inst findITerm CLK] getNet]] $inverted]
    }
    if {![regexp {^(BUF|INV)} $master]} { return [list [$inst getName] $inverted] }
    if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return [list [$inst getName] $inverted] }
    set net $input
  }
}

proc ::align_port_clocks {clock corner ports margin step reach} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock $corner]
  set registers {}
  foreach {direction names} $ports {
    foreach pin [register_clock_pins $direction $names] {
      if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} { lappend registers $pin }
    }
  }

  set early [dict create]
  set late {}
  foreach pin $registers {
    set offset [clock_offset $pin $mean $corner]
    if {$offset > $margin} {
      lappend late $pin
    } else {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] [list $pin $offset]
    }
  }

  set added 0
  dict for {name members} $early {
    set pins {}
    set sum 0.0
    foreach member $members {
      lassign $member pin offset
      lappend pins $pin
      set sum [expr {$sum + $offset}]
    }
    set average [expr {$sum / [llength $pins]}]
    if {$average >= -$margin} continue
    set steps [expr {int(round(-$average / $step))}]
    set net [get_nets -of_objects [lindex $pins 0]]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set loads $pins
    for {set count 0} {$count < $steps} {incr count} {
      incr added
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $loads -location $location \
        -buffer_name port_clock_buffer_$added -net_name port_clock_net_$added
      set loads [get_pins port_clock_buffer_$added/A]
    }
    utl::report "port clocks: [llength $pins] port registers on $name [format %.0f $average] ps early, $steps buffers"
  }

  # nets of registers near the mean, for the late ones
  set nets {}
  if {[llength $late]} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set sum 0.0
      set count 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getInst] isCore] && [[[$iterm getInst] getMaster] isSequential]} {
          set pin [get_pins [sta_pattern [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
          set sum [expr {$sum + [clock_offset $pin $mean $corner]}]
          incr count
        }
      }
      if {$driver eq "" || !$count || abs($sum / $count) > $margin / 2.0} continue
      lassign [$driver getLocation] x y
      lappend nets [list $net $x $y [clock_source $net]]
    }
  }
  foreach pin $late {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] rx ry
    set source [clock_source [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    set best ""
    foreach candidate $nets {
      lassign $candidate net x y net_source
      if {$net_source ne $source} continue
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance <= [ord::microns_to_dbu $reach] && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      utl::report "port clocks: [get_full_name $pin] late, no net within reach"
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    $iterm connect [lindex $best 0]
    utl::report "port clocks: [get_full_name $pin] late, to [[lindex $best 0] getName]"
  }
}

# input buffers beside their pins
# a port buffer placed tens of um from its pin leaves a long resistive port net, which the
# Liberty view carries only as a lumped pin capacitance, so the level above times its driver
# into that pin up to 4 ps slower than the flat timing does. The first cell of each input is
# a buffer, which moves beside the pin when it is further away than the reach; an input
# without one gets a new buffer there. Returns the names of the cells moved or added.
proc ::port_buffers_at_pins {ports reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set changed {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found px py
    set x [expr {min(max($px, [$core xMin]), [$core xMax] - 2 * $height)}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax] - $height)}]
    set loads [$net getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] ix iy
      if {abs($ix - $px) + abs($iy - $py) <= [ord::microns_to_dbu $reach]} continue
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend changed [$inst getName]
    } else {
      set pins [lmap iterm $loads { get_pins [sta_pattern [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [sta_pattern [$net getName]]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer -net_name port_buffer_net
      lappend changed [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]
    }
  }
  utl::report "port buffers: [llength $changed] input buffers moved or added beside their pins"
  return $changed
}
