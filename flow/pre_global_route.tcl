source [file join [file dirname [info script]] legalize.tcl]

# layer adjustments
# pin access crowds M2 and M3, so they keep the most spare capacity. M4 and above stay near
# the platform's setting.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# clock rules
# the tree builder gives the root net of each gated tree double spacing. The roots of the
# register file's 32 gated clocks start within 2 um of each other, and global routing
# stopped there on an edge over its maximum usage (GRT-0229 at (116.3, 208.6) um). Clock
# nets route with the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::report "clock rules: $ruled nets back on the default rule"

# signals stay on M2 to M7, because M8 and M9 carry the power straps
set_routing_layers -signal M2-M7 -clock M4-M7

# high-fanout nets
# scan_en reaches this stage unbuffered, with 14,416 pins, because placement repairs under
# the functional case analysis, which holds it constant. The antenna check after global
# routing then ran for over ten minutes on that one net. The SDC written after the clock
# tree leaves scan_en free, so repair_design buffers it here, before anything is routed.
estimate_parasitics -placement
repair_design_helper
detailed_placement
