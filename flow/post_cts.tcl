# port budgets follow the mean clock arrival, which is known only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(MUDET_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
