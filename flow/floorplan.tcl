set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# synthesized cell area, for the utilization check
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# macro row
# nine SRAMs stand flush with the south core edge. Their pins are on the west edge of the
# unrotated macro, so every other macro is mirrored (MY) and each channel is faced by two pin
# edges. Neighbouring pairs stand back to back.
set qr {}
set tbuf {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  if {[string match "u_qr*" [$inst getName]]} { lappend qr [$inst getName] }
  if {[string match "u_tbuf*" [$inst getName]]} { lappend tbuf [$inst getName] }
}
set row [concat [lsort -dictionary $qr] [lsort -dictionary $tbuf]]
if {[llength $row] != 9} {
  utl::error FLW 1 "expected 6 QR and 3 tone buffer SRAMs, found [llength $qr] and [llength $tbuf]"
}

set macro_width [[[$block findInst [lindex $row 0]] getMaster] getWidth]
set channel [expr {round(12.0 * $dbu / $site_width) * $site_width}]
set row_width [expr {9 * $macro_width + 4 * $channel}]

# the detector and its east registers need about twice the area of the front end, so the
# row is set off west of centre: 40% of the free width goes to the west column.
set west_column [expr {round(0.4 * ([$core dx] - $row_width) / $site_width) * $site_width}]
set x [expr {[$core xMin] + $west_column}]
set y [$core yMin]
set index 0
foreach name $row {
  set inst [$block findInst $name]
  if {$index % 2 == 0} {
    $inst setOrient MY
  } else {
    $inst setOrient R0
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  if {$index % 2 == 0} {
    set x [expr {$x + $macro_width + $channel}]
  } else {
    set x [expr {$x + $macro_width}]
  }
  incr index
}

# pins
# west and east pins use M4, north pins M5. Each edge spreads its pins evenly over a span,
# in the order given.
proc place_edge {names edge layer first last} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1.0) : 0}]
  set index 0
  foreach name $names {
    set position [expr {$first + $index * $step}]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.48 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer -location [list $::die_right $position] -pin_size {0.48 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $position $::die_top] -pin_size {0.024 0.48} -force_to_die_boundary }
    }
    incr index
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set ::die_right [expr {[$die xMax] / double($dbu)}]
set ::die_top [expr {[$die yMax] / double($dbu)}]
set margin 10.0

set west [concat tone_valid [bus tone_tag 2] [bus tone_bin 11] [bus tone_data 96]]
place_edge $west west M4 $margin [expr {$::die_top - $margin}]

set east [concat [bus llr_valid 2] [bus llr_bin 11] [bus llr_data 120]]
place_edge $east east M4 $margin [expr {$::die_top - $margin}]

# clk enters at the centre of the north edge. Scan, core reset and scan mode lie west of it,
# the ring interface east of it, at a 1.5 um pitch.
set pitch 1.5
set centre [expr {$::die_right / 2.0}]
set north_west [concat [bus scan_in 8] scan_en scan_mode rst_n]
set north_east [concat ring_clk ring_rst_n [bus ring_id 4] ring_in_valid ring_in_head [bus ring_in_data 32] \
  ring_out_valid ring_out_head [bus ring_out_data 32] [bus scan_out 8]]
place_edge clk north M5 $centre $centre
place_edge $north_west north M5 [expr {$centre - $pitch * [llength $north_west]}] [expr {$centre - $pitch}]
place_edge $north_east north M5 [expr {$centre + $pitch}] [expr {$centre + $pitch * [llength $north_east]}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 2 "pins without a place: $unplaced"
}
