source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] legalize.tcl]

# parasitics
# the resizer takes the nets that it changes from its own estimates, and without any it
# falls back to wire load models, which gave new nets no wire at all. Placement estimates are
# made first, and the extracted values then replace them on every routed net.
estimate_parasitics -placement
read_routed_parasitics $::env(RESULTS_DIR)/eco_before.spef
report_slack "routed"

# cells before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# incremental session
remove_fillers
global_route -start_incremental

# port register clocks
# the tone port registers in the south-west corner sit behind six clock-wire repeaters that
# were added after the tree was balanced, and were clocked 61 ps after the mean of the clk
# port registers at SS, against 44.65 ps allowed. The buffers that clock only registers
# more than 40 ps late, and no port register at or before the mean, become SLVT, and the
# repeaters among them BUFx12f.
source [file join [file dirname [info script]] port_registers.tcl]
set arrivals [dict create]
foreach {direction ports} {
  input {tone_valid tone_tag[*] tone_bin[*] tone_data[*]}
  output {llr_valid[*] llr_bin[*] llr_data[*]}
} {
  foreach pin [register_clock_pins $direction $ports] {
    dict set arrivals $pin [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set late_buffers [dict create]
set early_buffers [dict create]
dict for {pin arrival} $arrivals {
  foreach buffer [clock_path_buffers $pin] {
    if {$arrival > $mean + 40.0} {
      dict set late_buffers [$buffer getName] $buffer
    } elseif {$arrival <= $mean} {
      dict set early_buffers [$buffer getName] $buffer
    }
  }
}
dict for {name buffer} $late_buffers {
  if {[dict exists $early_buffers $name]} continue
  regexp {^(BUFx\w+)_ASAP7_75t_\w+$} [[$buffer getMaster] getName] -> size
  if {$size ni {BUFx12 BUFx12f BUFx16f BUFx24}} {
    set size BUFx12f
  }
  $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  utl::report "port clocks: $name now ${size}_ASAP7_75t_SL"
}

# the swaps leave the resizer's estimates out of date (EST-0104), so every net is estimated
# and annotated again. The wires are unchanged.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}

# repair
# slew first, then setup, then hold, so that the hold buffers see the final data paths.
# Setup and slew are repaired once more after the hold buffers. Setup keeps 10 ps and hold
# 15 ps in hand for the second detailed route.
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 15

# the repair removes no buffers. In the incremental global route a removed buffer left a
# pin off its route and stopped the repair (GRT-0703).
set ::env(SKIP_BUFFER_REMOVAL) 1

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
repair_timing_helper -setup
repair_design_helper

# slew at far loads
# repair_design judges a net at its driver, so a long net whose far loads see the wire's own
# delay passes it. One INVx2 of u_seq/u_r11_round drove 61 loads at up to 364 ps. Drivers
# of pins over the limit on the extracted wires are doubled in size, up to three times.
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  with_output_to_variable report { report_check_types -max_slew -violators }
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {![dict size $drivers]} break
  foreach name [dict keys $drivers] {
    set inst [sta::sta_to_db_inst [get_cells [string map {[ \\[ ] \\]} $name]]]
    if {[[$inst getMaster] isSequential]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+\d*x)(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> function drive suffix flavour]} continue
    set stronger ""
    foreach size {2 3 4 5 6 8 10 11 12 13 16 24} {
      if {$size >= 2 * $drive && [set candidate [[ord::get_db] findMaster ${function}${size}${suffix}_ASAP7_75t_$flavour]] ne "NULL"} {
        set stronger $candidate
        break
      }
    }
    if {$stronger eq ""} continue
    $inst swapMaster $stronger
    utl::report "slew: $name $master to [$stronger getName]"
  }
}
report_slack "repaired, new nets estimated"

# placement of new and resized cells
# every other cell is locked, so that the guides of its nets stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new and changed cells
set added_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added_cells
  } elseif {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}
puts "eco: $added_cells cells added, $changed_cells resized or moved"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# signal wires
# routed in place, with only the changed nets' wires removed, the first pass met over a
# million violations, so every signal wire is removed and the design is routed again
# along its guides, in a session of its own.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
