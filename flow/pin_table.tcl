read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { error "$name is not placed" }
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} { error "$name has [llength $boxes] shapes" }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # the nearest die edge, and the position along it from its south or west end
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] 0 $y \
    east [expr {[$die xMax] - [$box xMax]}] 1 $y \
    north [expr {[$die yMax] - [$box yMax]}] 2 $x \
    south [expr {[$box yMin] - [$die yMin]}] 3 $x]
  set edge ""
  foreach {side distance order position} $distances {
    if {$edge eq "" || $distance < $nearest} {
      lassign [list $side $distance $order $position] edge nearest edge_order along
    }
  }
  lappend rows [list $edge_order $along $name [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
}
if {![llength $rows]} { error "no signal pins in [$block getName]" }

set file [open $::env(PIN_TABLE) w]
puts $file "# written by make views (flow/pin_table.tcl) from the final layout"
puts $file "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]] {
  puts $file [join [lrange $row 2 end] ,]
}
close $file
