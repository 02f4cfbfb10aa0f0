# clock domain of a flop
# follows the clock pin back through buffers and clock gates to the clock port.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# follows an input pin back through buffers to the driving pin or port.
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $driver }
    set iterm [$inst findITerm A]
  }
}

# synchronizer first stages
# a flop that captures from the other domain or from an asynchronous reset port must not
# end a chain. The search walks back through up to four gates, because a synchronizer with
# a reset has one gate ahead of its first flop.
proc first_stage {inst} {
  set domain [dict get $::domain_of [$inst getName]]
  set pending [list [list [$inst findITerm D] 0]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item iterm depth
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n ring_rst_n}} { return 1 }
    }
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set driver [$candidate getInst]
      set name [$driver getName]
      if {[dict exists $::domain_of $name]} {
        if {[dict get $::domain_of $name] ne $domain} { return 1 }
      } elseif {$depth < 4 && ![[$driver getMaster] isSequential]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend pending [list $input [expr {$depth + 1}]] }
        }
      }
    }
  }
  return 0
}
