source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
# each corner reads the extracted file on its own. Read once, the fast corner kept the
# slow corner's values.
proc read_routed_parasitics {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

proc report_slack {label} {
  set figures {}
  foreach {kind min_max} {setup max hold min} {
    lappend figures "$kind [format %.1f [expr {[sta::worst_slack_cmd $min_max] * 1e12}]] ps"
    lappend figures "tns [format %.1f [expr {[sta::total_negative_slack_cmd $min_max] * 1e12}]] ps"
  }
  puts "$label: [join $figures {, }]"
  report_check_types -max_slew -violators
}

read_routed_parasitics $::env(RESULTS_DIR)/eco_before.spef
report_slack "routed"

# cells before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# slew first, then setup, then hold, so that the hold buffers see the final data paths.
# Nets keep their extracted values until the repair changes them, and changed nets are
# estimated from global routing.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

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

# detailed routing with the stage's own settings
# routed in place, with only the changed nets' wires removed, the first pass met over a
# million violations, so every signal wire is removed and the design is routed again
# along its guides.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

read_routed_parasitics $::env(RESULTS_DIR)/eco_after.spef
report_slack "after eco"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
