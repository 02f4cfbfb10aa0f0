source [file join [file dirname [info script]] legalize.tcl]

# clock wires
# the tree is routed on M4 and above, so its wires are estimated as M5 (19 ohm/um) rather
# than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins
# the tree builder balances macro clock pins on a tree of their own, apart from the
# registers. They are taken off their nets here and joined again in post_cts.tcl, so that
# each SRAM hangs on the register tree behind its clock gate.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::report "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"
