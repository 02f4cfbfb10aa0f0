# SRAM clock gates
# the tree builder balances the gate of each SRAM, which has nothing behind it while the
# tree is built, against the gated branches of the register tree. It clocked the gates
# through chains of delay buffers, up to 430 ps after the registers. Each gate is taken off
# the tree before it is built, and then hung on the clock net of its wrapper's request gate,
# so that the macro is clocked with the address and write data registers that it samples.
# Hung on a leaf of the free-running tree instead, the SRAM inputs missed hold by 167 ps.
proc ::hold_sram_gates {} {
  set block [ord::get_db_block]
  set ::sram_gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 21 "the clock of [$inst getName] does not come from a clock gate"
    }
    lappend ::sram_gates [$gate getName]
    [$gate findITerm CLK] disconnect
  }
  utl::report "clock tree: [llength $::sram_gates] SRAM clock gates held back"
}

proc ::join_sram_gates {} {
  set block [ord::get_db_block]
  foreach name $::sram_gates {
    set gate [$block findInst $name]
    set request [$block findInst [regsub {u_ram_gate/u_icg$} $name u_request_gate/u_icg]]
    if {$request eq "NULL" || [[$request findITerm CLK] getNet] eq "NULL"} {
      utl::error FLW 22 "no request gate on the tree beside $name"
    }
    [$gate findITerm CLK] connect [[$request findITerm CLK] getNet]

    # the wrapper instantiates ICGx1, which drove the 25 fF SRAM clock pin with up to 177 ps
    # of slew at TT. The resizer never sizes clock gates, so it is done here.
    regexp {^ICGx\d+_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> flavour
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
  }
  utl::report "clock tree: [llength $::sram_gates] SRAM clock gates joined to the register tree"
}
