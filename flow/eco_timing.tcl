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
  report_checks -path_delay min_max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -format end
  report_check_types -max_slew -violators
}
