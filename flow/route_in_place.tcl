# wire points inside a pin shape
# the router reads a wire end inside a pin shape as the pin's connection. When a later pass of
# the routing in place cut such a wire between two of its points inside one pin shape, the
# window held the pin but none of its access points, and the route stopped (DRT-1231). The
# points are read from the wire's encoding, vias on both of their layers. Its opcodes are 0
# path, 1 short, 2 junction, 4 x, 5 y, 7 block via, 8 tech via and 13 virtual wire.
proc split_at_pin {net wire} {
  set tech [ord::get_db_tech]
  set points [dict create]
  set layer ""
  set x 0
  set y 0
  set start 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    set data [$wire getData $index]
    switch $opcode {
      0 {
        set layer [odb::dbTechLayer_getTechLayer $tech $data]
        set start 1
      }
      1 - 2 - 13 {
        set layer ""
        set start 1
      }
      4 {
        set x $data
        if {$start} {
          set start 2
        } elseif {$layer ne ""} {
          dict set points [list $layer $x $y] 1
        }
      }
      5 {
        set y $data
        set start 0
        if {$layer ne ""} {
          dict set points [list $layer $x $y] 1
        }
      }
      7 - 8 {
        if {$opcode == 7} {
          set via [odb::dbVia_getVia [$net getBlock] $data]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $data]
        }
        dict set points [list [$via getBottomLayer] $x $y] 1
        dict set points [list [$via getTopLayer] $x $y] 1
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer rect
      set inside 0
      foreach point [dict keys $points] {
        lassign $point point_layer point_x point_y
        if {$point_layer eq $shape_layer && $point_x >= [$rect xMin] && $point_x <= [$rect xMax]
            && $point_y >= [$rect yMin] && $point_y <= [$rect yMax]} {
          incr inside
        }
      }
      if {$inside >= 2} {
        return 1
      }
    }
  }
  return 0
}

# router cuts near the corner of a cell's own cut
# the router keeps only the side spacing of the technology LEF on V1, while the DRC deck also
# asks 23 to 30 nm between the corners of two cuts (V1.S.2 to V1.S.4). On the final layout of
# 3fe22d4 one router V1 stood that close to a cut inside an ICGx8DC. Such wires are removed,
# and a V1 obstruction over each old cut makes the router take another access.
proc cell_cut_rects {block layer_name} {
  set shapes [dict create]
  set rects {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $shapes $name]} {
      set list {}
      foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
              lappend list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      dict set shapes $name $list
    }
    set list [dict get $shapes $name]
    if {![llength $list]} continue
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    foreach rect $list {
      lassign $rect x1 y1 x2 y2
      switch $orient {
        R0 { set r [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]] }
        MX { set r [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMax] - $y2}] [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMax] - $y1}]] }
        MY { set r [list [expr {[$bbox xMax] - $x2}] [expr {[$bbox yMin] + $y1}] [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y2}]] }
        R180 { set r [list [expr {[$bbox xMax] - $x2}] [expr {[$bbox yMax] - $y2}] [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMax] - $y1}]] }
        default { error "route: orientation $orient of [$inst getName] not handled" }
      }
      lappend rects $r
    }
  }
  return $rects
}

# cuts of one layer in a net's wire, in database units
proc wire_cut_rects {net wire layer_name} {
  set tech [ord::get_db_tech]
  set rects {}
  set x 0
  set y 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    set data [$wire getData $index]
    switch $opcode {
      4 { set x $data }
      5 { set y $data }
      7 - 8 {
        if {$opcode == 7} {
          set via [odb::dbVia_getVia [$net getBlock] $data]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $data]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
            lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  return $rects
}

# nets whose router cuts lie diagonally within the limit of a cell's cut, with those cuts
proc via_corner_nets {block layer_name limit} {
  set limit [ord::microns_to_dbu [expr {$limit / 1000.0}]]
  set bin [ord::microns_to_dbu 1.0]
  set grid [dict create]
  foreach rect [cell_cut_rects $block $layer_name] {
    lassign $rect x1 y1 x2 y2
    dict lappend grid [list [expr {$x1 / $bin}] [expr {$y1 / $bin}]] $rect
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set cuts {}
    foreach cut [wire_cut_rects $net $wire $layer_name] {
      lassign $cut cx1 cy1 cx2 cy2
      set near 0
      for {set i -1} {$i <= 1 && !$near} {incr i} {
        for {set j -1} {$j <= 1 && !$near} {incr j} {
          set key [list [expr {$cx1 / $bin + $i}] [expr {$cy1 / $bin + $j}]]
          if {![dict exists $grid $key]} continue
          foreach rect [dict get $grid $key] {
            lassign $rect x1 y1 x2 y2
            set dx [expr {max($x1 - $cx2, $cx1 - $x2)}]
            set dy [expr {max($y1 - $cy2, $cy1 - $y2)}]
            if {$dx > 0 && $dy > 0 && hypot($dx, $dy) < $limit} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} { lappend cuts $cut }
    }
    if {[llength $cuts]} { lappend found $net $cuts }
  }
  return $found
}

# removes the wires of those nets and blocks their old cuts, returns the obstructions
proc clear_via_corners {block layer_name limit} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set obstructions {}
  set found [via_corner_nets $block $layer_name $limit]
  foreach {net cuts} $found {
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      utl::report "via corners: [$net getName] cut at ([format %.3f [ord::dbu_to_microns $x1]], [format %.3f [ord::dbu_to_microns $y1]])"
      lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    }
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "via corners: [expr {[llength $found] / 2}] nets, [llength $obstructions] cuts within $limit nm of a cell cut"
  return $obstructions
}
