# the detailed placer keeps every cell that is not in a group out of every region, so new
# cells whose names match a group's pattern, such as repair buffers, join that group before
# each legalization. Members that the placer or the resizer left outside their region are
# pulled to its nearest edge, because the detailed placer moves a cell only 27 um. Other
# cells that the global placer left in a region are pushed out for the same reason. New
# cells join the supplies after legalization.
proc ::join_regions {} {
  set block [ord::get_db_block]
  set rules {}
  foreach group [$block getGroups] {
    set property [odb::dbStringProperty_find $group members]
    if {$property eq "NULL"} continue
    lappend rules [list [$property getValue] $group [lindex [[$group getRegion] getBoundaries] 0]]
  }
  if {![llength $rules]} return

  set joined 0
  set pulled 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed]} continue
    foreach rule $rules {
      lassign $rule pattern group box
      if {![regexp $pattern [$inst getName]]} continue
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr pulled
      }
      break
    }
  }

  # clock buffers whose loads all belong to one group join it, so that a gated branch inside
  # a region is not driven from beyond its edge. Upper levels join once their loads have.
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
      set groups {}
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL"} {
          set groups {}
          break
        }
        if {$group ni $groups} { lappend groups $group }
      }
      if {[llength $groups] != 1} continue
      set group [lindex $groups 0]
      $group addInst $inst
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      incr joined
      set changed 1
    }
  }

  # cells of no group leave the regions sideways, toward the nearer edge of the run of
  # abutting regions that holds them
  set boxes {}
  foreach rule $rules {
    lappend boxes [lindex $rule 2]
  }
  set pushed 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set direction 0
    set moved 1
    while {$moved} {
      set moved 0
      foreach box $boxes {
        if {$x + [$master getWidth] <= [$box xMin] || $x >= [$box xMax]} continue
        if {$y + [$master getHeight] <= [$box yMin] || $y >= [$box yMax]} continue
        if {$direction == 0} {
          set direction [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
        }
        set x [expr {$direction < 0 ? [$box xMin] - [$master getWidth] : [$box xMax]}]
        set moved 1
      }
    }
    if {$direction != 0} {
      $inst setLocation $x $y
      incr pushed
    }
  }
  utl::report "regions: $joined cells joined, $pulled pulled in, $pushed pushed out"
}

if {[info commands ::detailed_placement_unwrapped] eq ""} {
  rename ::detailed_placement ::detailed_placement_unwrapped
  proc ::detailed_placement {args} {
    ::join_regions
    ::detailed_placement_unwrapped {*}$args
    global_connect
  }
}
