foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_verilog $::env(OUTPUT_DIR)/netlist.v
link_design mudet_ltf_table

# the table has no clock of its own. The index comes from a register and the sign is
# captured by negative_q in u_train, so a virtual clock at the core period stands in.
create_clock -name clk -period 893
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell $::env(DRIVER_CELL) -pin Y [all_inputs]
set_load 3.898 [all_outputs]

report_checks -path_delay max -format full -digits 1
report_checks -path_delay min -format full -digits 1
