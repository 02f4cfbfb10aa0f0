yosys -import

foreach liberty $::env(LIBERTY_FILES) {
  read_liberty -overwrite -ignore_miss_func $liberty
}

# gate side
read_verilog $::env(OUTPUT_DIR)/netlist.v
yosys rename mudet_ltf_table gate

# gold side
read_slang --top mudet_ltf_table $::env(TABLE_FILE)
yosys rename mudet_ltf_table gold

flatten gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -set-init-zero miter
