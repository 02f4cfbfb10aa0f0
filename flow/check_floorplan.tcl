source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] netlist_trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { incr ::failures }
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# constraints
# every name or pattern that the SDC gives must match, so the getters fail on each empty one.
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$getter ::${getter}_any
  proc ::$getter {args} [string map [list GETTER $getter] {
    if {"-of_objects" ni $args && "-filter" ni $args && "-quiet" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [::GETTER_any {*}[lrange $args 0 end-1] [list $pattern]]]} {
          error "GETTER $pattern matches nothing"
        }
      }
    }
    return [::GETTER_any {*}$args]
  }]
}
set sdc_error [catch {read_sdc $::env(MUDET_SDC)} message]
verdict sdc [expr {!$sdc_error}] [expr {$sdc_error ? $message : "every name in [file tail $::env(MUDET_SDC)] matches"}]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set unconstrained [string trim [sta::redirect_string_end]]
verdict constrained [expr {$unconstrained eq ""}] [expr {$unconstrained eq "" ? "no unconstrained endpoint, unclocked register or loop" : [join [lrange [split $unconstrained \n] 0 6] "; "]}]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set row {}
foreach inst $macros {
  lappend row [list [[$inst getBBox] xMin] $inst]
}
set row [lsort -integer -index 0 $row]
set names {}
set problems {}
set index 0
set previous ""
foreach item $row {
  set inst [lindex $item 1]
  set box [$inst getBBox]
  lappend names [$inst getName]
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} { lappend problems "[$inst getName] is [$inst getOrient], not $expected" }
  if {[$box yMin] != [$core_box yMin]} { lappend problems "[$inst getName] is not on the south core edge" }
  if {[$box xMin] < [$core_box xMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} { lappend problems "[$inst getName] leaves the core" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getName] is not fixed" }
  if {$previous ne ""} {
    set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
    if {$index % 2 == 1 && ($gap < 11 * $dbu || $gap > 13 * $dbu)} { lappend problems "channel before [$inst getName] is [microns $gap] um" }
    if {$index % 2 == 0 && $gap != 0} { lappend problems "[$inst getName] does not stand back to back with its neighbour ([microns $gap] um)" }
  }
  set previous $inst
  incr index
}
set order [regexp -all -inline {u_qr|u_tbuf} [join $names " "]]
if {[llength $macros] != 9 || $order ne "u_qr u_qr u_qr u_qr u_qr u_qr u_tbuf u_tbuf u_tbuf"} {
  lappend problems "row holds [llength $macros] macros in the order $order"
}
verdict macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "9 SRAMs in one row on the south edge, MY and R0 in turn, channels of 12 um"}]

# keep-outs
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y1 [$box yMin]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMin] < $x2 && $x1 < [$cell xMax] && [$cell yMin] < $y2 && $y1 < [$cell yMax]} {
      lappend intruders [$other getName]
    }
  }
}
verdict keep-outs [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] cells inside a macro keep-out, first [lindex $intruders 0]" : "no cell within $::env(MACRO_ROWS_HALO_X) um beside or $::env(MACRO_ROWS_HALO_Y) um above a macro"}]

# placement
sta::redirect_string_begin
set placement_error [catch {check_placement} message]
set placement_report [sta::redirect_string_end]
verdict placement [expr {!$placement_error}] [expr {$placement_error ? $message : "legal"}]

# utilization
set macro_area 0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set synthesized [expr {$property eq "NULL" ? 0 : [$property getValue]}]
set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {100.0 * ($synthesized + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $::env(MUDET_UTILIZATION)) <= 1.0}] \
  [format "%.1f%% synthesized against %s%% planned (%.0f um2 cells, %.0f um2 macros, %.0f um2 core), %.1f%% placed" \
    $utilization $::env(MUDET_UTILIZATION) $synthesized $macro_area $core_area $placed]

# cell flavours
# the SLVT share is counted over standard cells, taps, fill and decap aside
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / $total}]
verdict slvt [expr {$share <= 35.0}] [format "%d of %d cells SLVT (%.1f%%, at most 35%%)" $slvt $total $share]

# pins
set sides {}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    tone_* { set side west; set layer M4 }
    llr_* { set side east; set layer M4 }
    default { set side north; set layer M5 }
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  if {$actual ne $side || [[$box getTechLayer] getName] ne $layer} {
    lappend problems "$name is on the $actual edge on [[$box getTechLayer] getName]"
  }
  dict incr sides $actual
}
verdict pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "tone_* west, llr_* east, the rest north: $sides"}]

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
verdict clock-pin [expr {$offset <= 2 * $dbu}] "clk is [microns $offset] um from the centre of the north edge"

# register file region
set region [$block findRegion rf_region]
if {$region eq "NULL"} {
  verdict rf-region 0 "no region rf_region"
} else {
  set box [lindex [$region getBoundaries] 0]
  set outside {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match u_rf/* [$inst getName]]} continue
    incr count
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      lappend outside [$inst getName]
    }
  }
  verdict rf-region [expr {$count > 0 && ![llength $outside]}] \
    "$count u_rf cells, [llength $outside] outside the region ([microns [$box getDX]] x [microns [$box getDY]] um at [microns [$box xMin]] [microns [$box yMin]])"

  # lanes
  # the region abuts the lanes when lane cells lie within 5 um of both its west and its east
  # edge, over its height.
  set margin [expr {5 * $dbu}]
  set sides [dict create west {} east {}]
  foreach inst [$block getInsts] {
    if {![regexp {^u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
    set cell [$inst getBBox]
    if {[$cell yMax] < [$box yMin] || [$cell yMin] > [$box yMax]} continue
    if {[$cell xMax] <= [$box xMin] && [$cell xMax] > [$box xMin] - $margin} {
      if {$lane ni [dict get $sides west]} { dict lappend sides west $lane }
    }
    if {[$cell xMin] >= [$box xMax] && [$cell xMin] < [$box xMax] + $margin} {
      if {$lane ni [dict get $sides east]} { dict lappend sides east $lane }
    }
  }
  set west [lsort [dict get $sides west]]
  set east [lsort [dict get $sides east]]
  verdict rf-lanes [expr {[llength $west] && [llength $east]}] "lanes within 5 um of the region: west [expr {[llength $west] ? $west : "none"}], east [expr {[llength $east] ? $east : "none"}]"
}

# scan chains
set ::domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set ::domain_of [$inst getName] [clock_port [$inst findITerm CLK]]
    lappend flops [$inst getName]
  }
}
set problems {}
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 7 ? "clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [source_of [[$driver getInst] findITerm A]]
  }
  set length 0
  set last ""
  while {$driver ne "" && ![string match *dbBTerm* $driver]} {
    set inst [$driver getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend problems "chain $chain passes [$inst getName]"
      break
    }
    if {$last eq ""} { set last $inst }
    if {[dict get $::domain_of [$inst getName]] ne $expected} {
      lappend problems "chain $chain holds [$inst getName] on [dict get $::domain_of [$inst getName]]"
    }
    incr length
    set driver [source_of [$inst findITerm SI]]
  }
  if {$driver eq "" || [$driver getName] ne "scan_in\[$chain\]"} {
    lappend problems "chain $chain does not start at scan_in\[$chain\]"
  }
  if {$last ne "" && [first_stage $last]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != [llength $flops]} {
  lappend problems "[llength $flops] scan flops, $chained in chains"
}
verdict scan [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "8 chains of $lengths flops, 0 to 6 on clk and 7 on ring_clk"}]

# routing layers
set top [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_pins [[$box getTechLayer] getName] 1
    }
  }
}
verdict layers [expr {$top eq "M7" && $::env(MAX_ROUTING_LAYER) eq "M7" && [dict keys $supply_pins] eq "M9"}] \
  "signals up to $top, supply pins on [dict keys $supply_pins]"

# supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend floating "$net: $message"
  }
}
verdict supplies [expr {![llength $floating]}] [expr {[llength $floating] ? "[llength $floating] unconnected, first [lindex $floating 0]" : "every supply pin joins VDD or VSS, and both grids are whole"}]

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
