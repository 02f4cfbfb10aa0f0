read_db $::env(CONGESTION_ODB)

# macro row, with a margin at its ends
# M6 is the only horizontal signal layer over the macros, so its usage is the one shown.
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}
set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {$left / double($dbu) - 10}] [expr {$bottom / double($dbu)}] \
  [expr {$right / double($dbu) + 10}] [expr {$top / double($dbu) + 10}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Layer M6
save_image -area $area -width 600 $::env(CONGESTION_PNG)
exit
