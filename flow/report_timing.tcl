source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(MUDET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cell flavours
# the SLVT share is counted over placed standard cells, taps and fill aside
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]

# totals
report_worst_slack -max
report_tns
report_worst_slack -min

# failing endpoints grouped by the units at either end
proc unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane\[\d+\]\.u_lane|u_[a-z_]+)/} $name -> unit]} { return [regsub {\[\d+\]} $unit {[*]}] }
  return top
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} { dict set groups $key [list $slack 0] }
  lassign [dict get $groups $key] worst count
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
}
puts "endpoints with negative slack, by units"
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] worst count
  puts [format "  %-40s %8.1f ps %6d endpoints" $key $worst $count]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
