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
source [file join [file dirname [info script]] route_in_place.tcl]

# routed wires
# the extraction orders every wire afresh and drops the router's patches, so a database
# written after it is full of violations when routed in place. Each signal wire is copied to
# its net's global wire first, to be put back on the nets that the ECO leaves alone.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    [odb::dbWire_create $net 1] append [$net getWire]
  }
}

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

# pins of the routed nets
proc routed_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getGlobalWire] ne "NULL"} {
    dict set before_pins [$net getName] [routed_pins $net]
  }
}

# incremental session
remove_fillers
global_route -start_incremental

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_registers.tcl]

# input buffers at the pins
# on the final layout of fad756b the SS Liberty view read tone_valid 3.1 ps late for setup
# and 3.5 ps for hold, and ring_in_valid and ring_id[0] up to 3.0 ps, all behind buffers
# 40 to 50 um from their pins. With every buffer within 10 um, no input differs by more than
# 1 ps on the clock tree database.
set port_inputs {}
foreach bterm [$block getBTerms] {
  foreach pattern {tone_valid tone_tag* tone_bin* tone_data* ring_in_valid ring_in_head ring_in_data* ring_id*} {
    if {[string match $pattern [$bterm getName]]} { lappend port_inputs [$bterm getName] }
  }
}
port_buffers_at_pins $port_inputs 10.0

# port register clocks
# on the routed layout of 8131aaf the port registers sat 94 ps before to 42 ps after the
# mean clock arrival at SS, and 161 of 257 missed the 44.65 ps allowed, because the late
# branches of the register file and lanes raise the mean. They are aligned to the mean on
# the extracted wires, in steps of a BUFx12 (about 25 ps).
align_port_clocks clk slow {
  input {tone_valid tone_tag[*] tone_bin[*] tone_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  output {llr_valid[*] llr_bin[*] llr_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
} 20.0 25.0 20.0

# the new buffers leave the resizer's estimates out of date (EST-0104), so every net is
# estimated and annotated again.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}

# repair
# slew first, then setup, then hold, so that the hold buffers see the final data paths.
# Setup and slew are repaired once more after the hold buffers. Setup keeps 25 ps and hold
# 20 ps in hand for the second detailed route, so that the final layout keeps 15 ps of setup
# and 10 ps of hold with the spread between two builds on top.
set ::env(SETUP_SLACK_MARGIN) 25
set ::env(HOLD_SLACK_MARGIN) 20

# the repair removes no buffers. In the incremental global route a removed buffer left a
# pin off its route and stopped the repair (GRT-0703).
set ::env(SKIP_BUFFER_REMOVAL) 1

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
repair_timing_helper -setup
repair_design_helper

# slew at far loads, twice, since a buffer's own far loads can miss
for {set round 1} {$round <= 2} {incr round} {
  if {![buffer_far_loads slew_buffer_$round]} break
}
report_slack "repaired, new nets estimated"

# placement of new, resized and moved cells
# every other cell is locked, so that the guides of its nets stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
# a net keeps its routed wire only if each of its pins is on the same cell, master, place and
# orientation as when it was routed, and no pin shape holds two points of the wire. The wires
# of all other nets are removed, and the second session routes them in place.
set kept 0
set removed 0
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} continue
  set name [$net getName]
  set same_pins [expr {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [routed_pins $net]}]
  if {$same_pins && ![split_at_pin $net $copy]} {
    [odb::dbWire_create $net] append $copy
    incr kept
  } else {
    if {$same_pins} {
      lappend split_nets $name
    }
    incr removed
  }
  odb::dbWire_destroy $copy
}
puts "eco: $kept routed nets kept, $removed rerouted, [llength $split_nets] of them with unchanged pins"

# nets rerouted with unchanged pins, for the route comparison
set split_file [open $::env(REPORTS_DIR)/eco_split_nets.txt w]
foreach name $split_nets {
  puts $split_file $name
}
close $split_file

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
