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
