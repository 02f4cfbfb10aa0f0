source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] tie_cells.tcl]

# clock wires
# the tree is routed on M4 and above, so its wires are estimated as M5 (19 ohm/um) rather
# than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# clock inputs
# the tree builder puts its root buffer at the centre of the sinks, so the port itself
# drove 110 um of wire to it, with 119 ps of slew at TT. Each clock port now drives one
# BUFx12 on the row under its pin. The buffer and its output net take different names,
# because a Verilog module cannot hold a net and an instance of one name.
# clk takes a BUFx24, which drives the top of its tree.
set block [ord::get_db_block]
foreach {port cell} {clk BUFx24_ASAP7_75t_L ring_clk BUFx12_ASAP7_75t_L} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master ${port}_buffer]
  set tree [odb::dbNet_create $block ${port}_input]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {[$core yMax] - [$master getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

fold_constant_inverters
split_tie_nets 8 30.0

# clk tree
# built here, level by level, so the tree builder builds the ring_clk tree only
build_clock_tree clk_input
detailed_placement

# ring_clk tree
# the tree builder takes only the roots that it is given, so the nets behind the ring's
# clock gates are named as roots too.
set roots ring_clk_input
foreach iterm [[$block findNet ring_clk_input] getITerms] {
  if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend roots [[[[$iterm getInst] getFirstOutput] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$roots}"

