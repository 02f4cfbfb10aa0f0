# SRAM clock pins
set block [ord::get_db_block]
foreach pin $::sram_clock_pins {
  lassign $pin name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 20 "clock net $net_name of $name is gone after the clock tree"
  }
  [[$block findInst $name] findITerm clk] connect $net

  # the clock gate wrapper instantiates ICGx1, which drove the 25 fF SRAM clock pin with up
  # to 177 ps of slew at TT. The gate of each SRAM is sized up here, because the resizer
  # never sizes ICG cells.
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> flavour]} {
      $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
    }
  }
}

# constraints
# port budgets follow the mean clock arrival, which is known only once the tree is built.
# Scan enable and scan mode are left free, so that the shift paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(MUDET_SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# timing repair
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
