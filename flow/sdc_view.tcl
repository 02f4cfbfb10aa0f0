source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

source [file join [file dirname [info script]] mended_liberty.tcl]

# one corner
# each corner gets a view of its own, in which the helper picks the register that sign-off
# picks at that corner. At FF the ring_clk register picked at SS is clocked 4.6 ps apart
# from the one picked at FF, and with both corners loaded the helper's choice missed the
# FF setup slack by 1.1 ps.
foreach library $::env(LIB_FILES) {
  read_mended_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# the session takes the units of the first Liberty read, and the SRAM's are ns and pF, so
# the constraints' own units are set before they are read and again at the top of the view.
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $::env(VIEW_MODE).sdc]
set_propagated_clock [all_clocks]

# stand-alone view
set view $::env(VIEW_SDC)
write_sdc -no_timestamp $view
set channel [open $view]
set text [read $channel]
close $channel
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
  error "write_sdc gave no current_design line in $view"
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
