set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# east lanes
# lanes east of the register file
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
set east_lanes [lrange $lanes [expr {[llength $lanes] - [llength $lanes] / 2}] end]

# members
# each region takes the cells whose names match its pattern. The pattern stays on the group,
# so that later legalization can add the cells that repair creates.
set patterns [dict create rf {^u_rf/} lanes "^u_lane\\\\?\\\[([join $east_lanes |])\\\\?\\\]"]
set members [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict for {unit pattern} $patterns {
    if {[regexp $pattern [$inst getName]]} {
      dict lappend members $unit $inst
      dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0) + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
if {![dict exists $members rf]} {
  utl::error FLW 3 "no instance under u_rf"
}

# north strip
# the regions fill the strip from the halo above the macro row to the core edge.
set qr {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [string match "u_qr*" [$inst getName]]} {
    lappend qr [$inst getName]
  }
}
set qr [lsort -dictionary $qr]
set bottom [expr {[[[$block findInst [lindex $qr 2]] getBBox] yMax] + round(2.0 * $dbu)}]
set bottom [expr {[$core yMin] + int(ceil(double($bottom - [$core yMin]) / $row_height)) * $row_height}]
set top [$core yMax]

# regions are sized for 40% cell density, so repair can still size up their cells.
proc region_width {area} {
  upvar 1 top top bottom bottom site_width site_width
  return [expr {int(ceil($area / 0.40 / ($top - $bottom) / $site_width)) * $site_width}]
}

proc make_region {unit x1 x2 pattern insts} {
  upvar 1 block block top top bottom bottom
  set region [odb::dbRegion_create $block ${unit}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $bottom $x2 $top
  set group [odb::dbGroup_create $region ${unit}_group]
  odb::dbStringProperty_create $group members $pattern
  foreach inst $insts {
    $group addInst $inst
  }
  utl::report "$unit region: [llength $insts] cells, [format %.1f [expr {($x2 - $x1) / 1000.0}]] x [format %.1f [expr {($top - $bottom) / 1000.0}]] um"
}

# register file over channel 2
# the register file is centred on channel 2, between QR2 and QR3, where lanes can sit on each
# side of it.
set left [[[$block findInst [lindex $qr 2]] getBBox] xMax]
set right [[[$block findInst [lindex $qr 3]] getBBox] xMin]
set centre [expr {($left + $right) / 2}]
set width [region_width [dict get $areas rf]]
set x1 [expr {[$core xMin] + (($centre - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
set x2 [expr {$x1 + $width}]
make_region rf $x1 $x2 [dict get $patterns rf] [dict get $members rf]

# east lanes
# left free, every lane was placed west of the register file, and only the lane next to it
# abutted the region. The east lanes get a region against the east edge of the register file
# and the others stay free. A region for every lane walled in the sequencer cells that the
# global placer put among them, out of the detailed placer's reach.
set width [region_width [dict get $areas lanes]]
make_region lanes $x2 [expr {$x2 + $width}] [dict get $patterns lanes] [dict get $members lanes]
