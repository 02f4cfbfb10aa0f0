# SLVT cells of the database, before swaps
proc slvt_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { dict set cells [$inst getName] 1 }
  }
  return $cells
}

# hold after swaps
# a cell that the session swapped and that also sits on a path short of hold gets its LVT
# master back.
proc restore_hold_paths {target before} {
  set total 0
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $before [$inst getName]]} continue
      if {![regexp {^(\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      incr total
    }
  }
  return $total
}

# capture clocks of paths short of setup
# a register whose outgoing paths have slack to spare takes a later clock, one BUFx2 in
# front of its clock pin for each step, while its data pin keeps the hold target. A scan
# input that falls short of hold is left to the hold buffers, since its setup is a whole
# period. Port registers are skipped, because their clocks are held near the mean.
proc worst_output_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# one BUFx2 in front of a register's clock pin, placed at the register
proc delay_clock_pin {clock_pin name} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
  [sta::sta_to_db_net [get_nets -of_objects $clock_pin]] setSigType CLOCK
}

proc delay_capture_clocks {target margin hold_target max_steps skip} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 2000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set count 0
  set step_delay 15.0
  foreach name $endpoints {
    set endpoint [get_pins [string map {[ \\[ ] \\]} $name]]
    set cell [get_cells -of_objects $endpoint]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { set clock_pin $pin }
    }
    if {$clock_pin eq "" || [dict exists $skip [get_full_name $clock_pin]]} continue

    set steps 0
    set initial [get_property $endpoint slack_max]
    set outputs [worst_output_slack $cell]
    while {$steps < $max_steps} {
      set setup [get_property $endpoint slack_max]
      set hold [get_property $endpoint slack_min]
      set launch [worst_output_slack $cell]
      if {$setup >= $target || $launch - $step_delay < $margin || $hold - $step_delay < $hold_target} break
      incr count
      incr steps
      delay_clock_pin $clock_pin capture_clock_buffer_$count
      set gained [expr {[get_property $endpoint slack_max] - $setup}]
      if {$gained > 1.0} { set step_delay $gained }
    }
    utl::report [format "capture clock: %s, %d buffers, setup %.1f to %.1f ps, outputs %.1f to %.1f ps, hold %.1f ps" \
      $name $steps $initial [get_property $endpoint slack_max] $outputs [worst_output_slack $cell] [get_property $endpoint slack_min]]
  }
  return $count
}

# ports of the clk interfaces, scan included
set port_register_ports {
  input {tone_valid tone_tag[*] tone_bin[*] tone_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  output {llr_valid[*] llr_bin[*] llr_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
}

# early port registers on the extracted wires
# the ECO aligns the port registers a clock net at a time, on estimates. A register that is
# still early by more than the limit after the ECO's route gets BUFx2 steps of its own in
# front of its clock pin, as long as its data pin keeps the hold target and its outputs keep
# their setup.
proc delay_early_port_registers {clock corner ports limit hold_target} {
  set mean [mean_clock_arrival $clock $corner]
  set count 0
  foreach {direction names} $ports {
    foreach pin [register_clock_pins $direction $names] {
      if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} continue
      set initial [clock_offset $pin $mean $corner]
      if {$initial >= -$limit} continue
      set cell [get_cells -of_objects $pin]
      set data [get_pins -quiet [sta_pattern [get_full_name $cell]]/D]
      set steps 0
      set step_delay 15.0
      while {$steps < 4} {
        set offset [clock_offset $pin $mean $corner]
        set hold [expr {$data eq "" ? 1e6 : [get_property $data slack_min]}]
        if {$offset >= -$limit || $hold - $step_delay < $hold_target || [worst_output_slack $cell] - $step_delay < 10.0} break
        incr count
        incr steps
        delay_clock_pin $pin port_register_buffer_$count
        set step_delay [expr {max(1.0, [clock_offset $pin $mean $corner] - $offset)}]
      }
      utl::report [format "port clocks: %s %.1f to %.1f ps from the mean, %d buffers" \
        [get_full_name $pin] $initial [clock_offset $pin $mean $corner] $steps]
    }
  }
  return $count
}
