# constraints
# port budgets follow the mean clock arrival, which is known only once the tree is built.
# Scan enable is left free, so that the shift paths get hold repair too. Scan mode keeps its
# functional value: set free, it let rst_n reach every synchronous reset through the
# bypass muxes, and repair chased those paths at -309 ps.
set ::clock_tree_built 1
read_sdc $::env(MUDET_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
