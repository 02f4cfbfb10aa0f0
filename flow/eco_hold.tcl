source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] hold_timing.tcl]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] route_in_place.tcl]

# parasitics of the routed ECO database
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
report_slack "routed"

# cells before the stage
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] 1
}

# setup on the routed wires
# the swaps leave the resizer's estimates out of date (EST-0104), so every net is estimated
# and annotated again. The wires are unchanged.
if {[swap_setup_paths 20.0]} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
}

set hold_target 15.0
global_route -start_incremental

# capture clocks
# on the ECO database of c6ab4da the last endpoints short of setup after the swaps were
# registers of u_det/rotate_re, clocked about 65 ps before the registers that launch into
# them. The changed clock nets keep the resizer's estimates until the routing in place.
set port_clock_pins [dict create]
foreach {direction names} $port_register_ports {
  foreach pin [register_clock_pins $direction $names] {
    dict set port_clock_pins [get_full_name $pin] 1
  }
}
delay_capture_clocks 20.0 30.0 $hold_target 4 $port_clock_pins

# port registers still early
# on the final layout of c6ab4da five registers of u_track/slope_sum[1] on the path to
# scan_out[4] sat 59.5 ps before the mean clock arrival at SS, against the 44.65 ps allowed.
delay_early_port_registers clk slow $port_register_ports 30.0 $hold_target

# endpoints short of hold
# the ECO's repair session reads these endpoints with estimates on its changed nets and
# misses some of them, mostly behind gated clocks. Here every net is extracted, so a short
# chain of buffers is put in front of each such data pin and routed in place. A buffer adds
# at least 12 ps of hold, and up to 20 ps of setup is allowed for it.
set buffer_hold 12.0
set buffer_setup 20.0
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint] [get_property $path slack]
}
utl::report "hold: [expr {[llength $endpoints] / 2}] endpoints under $hold_target ps"

buffer_far_loads hold_slew_buffer
set master BUFx2_ASAP7_75t_L
set count 0
foreach {pin slack} $endpoints {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set stages [expr {max(1, int(ceil(($hold_target - $slack) / $buffer_hold)))}]
  set stages [expr {min($stages, int(floor(($setup - 20.0) / $buffer_setup)), 4)}]
  if {$stages < 1} {
    utl::report "hold: $name left, hold [format %.1f $slack] ps, setup [format %.1f $setup] ps"
    continue
  }
  # at the pin, since an SRAM's origin lies up to 166 um from its pins. On the hold stage of
  # the release 1.1 flow, buffers placed at the origin of a tone buffer SRAM left 377 ps of
  # slew on the net of the buffer before them.
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr count
    insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name hold_buffer_$count -net_name hold_net_$count
  }
  utl::report "hold: $name hold [format %.1f $slack] ps, setup [format %.1f $setup] ps, $stages buffers"
}

# legalize the new buffers alone
# insertion comes before the fillers are removed, because the estimates of nets changed
# after that stop timing (EST-0104).
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# wires of the changed nets
set destroyed 0
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
utl::report "hold: $count buffers, $destroyed wires removed"

# kept wires with two points in one pin shape
# on the hold stage of the release 1.1 flow, the router cut such a wire of a scan enable net
# in its first pass and stopped with DRT-1231, so these nets are routed again as well.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && [split_at_pin $net $wire]} {
    odb::dbWire_destroy $wire
    incr split
  }
}
utl::report "hold: $split wires with two points in one pin shape removed"

# routing in place
# the router cuts near a cell cut are cleared with the other nets, and once more should the
# route make new ones. The limit is that of V1.S.2, for two cuts with M2 end caps. On the
# routed database of dcb9516 one net had a router cut within 23 nm of a cell cut and 898 nets
# within 27 nm, which sign-off's DRC does not mark. Should an obstruction take a pin's last access point, the router
# stops before routing, and the nets are then routed without the obstructions. They go
# before the database is written.
proc route_around {obstructions report} {
  if {[catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 64} message]} {
    if {![llength $obstructions]} { error $message }
    utl::report "via corners: the route stopped ($message), routed again without the obstructions"
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 64
    return
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

route_around [clear_via_corners $block V1 23] $::env(REPORTS_DIR)/5_hold_drc.rpt
set obstructions [clear_via_corners $block V1 23]
if {[llength $obstructions]} {
  route_around $obstructions $::env(REPORTS_DIR)/5_hold_drc_corners.rpt
  utl::report "via corners: [expr {[llength [via_corner_nets $block V1 23]] / 2}] nets left after the second route"
}
if {![design_is_routed]} {
  error "hold: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect

# the database is written before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

read_routed_parasitics $::env(RESULTS_DIR)/hold_after.spef
report_slack "after hold buffers"
