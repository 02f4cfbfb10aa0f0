source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# the SDC goes before the SPEF, because a load set after the SPEF is timed wrongly
set ::clock_tree_built 1
read_sdc $::env(MUDET_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# input drivers
# write_timing_model counts a port's driving cell into every arc of the port, and the level
# above times its own driver into the pin once more. Each data input therefore keeps only the
# slew that its driving cell gives, as an input transition, and the clock ports keep no
# driver at all. OpenSTA has no command that removes a driving cell, so the cell is cleared
# through the command under set_driving_cell.
set clock_ports [get_ports {clk ring_clk}]
set slews {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] >= 0} continue
  dict set slews $port [list [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
    [get_property $port slew_min_rise] [get_property $port slew_min_fall]]
}
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
dict for {port slew} $slews {
  lassign $slew max_rise max_fall min_rise min_fall
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -max $max_fall $port
  set_input_transition -rise -min $min_rise $port
  set_input_transition -fall -min $min_fall $port
}

# the slews above were timed with the SDC's output loads in the reduced parasitics, which
# write_timing_model would keep after it takes the loads away. Reading the SPEF again
# drops them.
read_spef $::env(VIEW_SPEF)

proc write_with_header {path header} {
  set file [open $path.body]
  set text [read $file]
  close $file
  file delete $path.body
  set file [open $path w]
  puts $file $header
  puts -nonewline $file $text
  close $file
}

write_timing_model $::env(VIEW_LIB).body
write_with_header $::env(VIEW_LIB) "/* written by make views (flow/liberty_view.tcl) from the final layout */"

if {[env_var_exists_and_non_empty VIEW_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).body
  write_with_header $::env(VIEW_LEF) "# written by make views (flow/liberty_view.tcl) from the final layout"
}
