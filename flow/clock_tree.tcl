# clk tree
# built from the clock pins up. Each clock gate is cloned so that one gate drives each
# cluster of its flip-flops in place of a leaf buffer, and each level above groups the
# drivers of the level below, so every path from the pin passes the same number of cells.

# leaf clusters. A clock gate drives its cluster over up to 45 um, since every clone adds
# a gate's clock power, and a leaf buffer over up to 30 um.
set ::clock_leaf_pins 24
set ::clock_leaf_span 30.0
set ::clock_gate_span 45.0
set ::clock_leaf_buffer BUFx16f_ASAP7_75t_L
set ::clock_gate ICGx8DC
set ::clock_strong_buffer BUFx24_ASAP7_75t_L

# loads, span and cell of the drivers of each level above the leaves. The spans keep each
# net near 35 fF, the most that a BUFx16f or a BUFx24 drives within 60 ps of slew at SS.
proc ::clock_level_limits {level} {
  switch -- $level {
    2 { return {8 45.0 BUFx16f_ASAP7_75t_L} }
    3 { return {6 90.0 BUFx16f_ASAP7_75t_L} }
    4 { return {4 180.0 BUFx24_ASAP7_75t_L} }
    default { return {4 1e9 BUFx24_ASAP7_75t_L} }
  }
}

# a node is {object x y}, with the object an iterm (a clock pin) or an instance (a driver)
proc ::clock_node {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    if {!$found} {
      set box [[$object getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  } else {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $object [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_load $object]]
}

# load of a node in buffer inputs: a gate's clock input is 6.1 fF against 2.4 fF for a
# BUFx16f, so a driver of several gates is a BUFx24
proc ::clock_load {object} {
  if {[string match *dbInst* $object] && [string match ICG* [[$object getMaster] getName]]} {
    return 2.5
  }
  return 1.0
}

proc ::clock_weight {nodes} {
  return [tcl::mathop::+ 0.0 {*}[lmap node $nodes {lindex $node 3}]]
}

proc ::clock_span {nodes} {
  set xs [lsort -real [lmap node $nodes {lindex $node 1}]]
  set ys [lsort -real [lmap node $nodes {lindex $node 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# recursive bisection across the longer side, into parts of nearly equal size: a set of n
# nodes that needs k clusters is cut after n * floor(k/2) / k nodes
proc ::clock_clusters {nodes count span} {
  lassign [clock_span $nodes] width height
  set size [llength $nodes]
  if {$size <= $count && $width + $height <= $span} {
    return [list $nodes]
  }
  set parts [expr {max(2, ($size + $count - 1) / $count)}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $nodes]
  set cut [expr {max(1, round(double($size) * ($parts / 2) / $parts))}]
  return [concat [clock_clusters [lrange $sorted 0 $cut-1] $count $span] \
    [clock_clusters [lrange $sorted $cut end] $count $span]]
}

# compact groups of a few far-apart drivers: the bisection's groups are refined by assigning
# each node to the nearest group centre with room, nearest pairs first, ten times over
proc ::clock_compact_clusters {nodes count span} {
  set groups [clock_clusters $nodes $count $span]
  for {set pass 0} {$pass < 10} {incr pass} {
    set centres [lmap group $groups {clock_centre $group}]
    set pairs {}
    foreach node $nodes {
      set index 0
      foreach centre $centres {
        lappend pairs [list [expr {abs([lindex $node 1] - [lindex $centre 0]) + abs([lindex $node 2] - [lindex $centre 1])}] $index $node]
        incr index
      }
    }
    set sizes [lrepeat [llength $groups] 0]
    set placed [dict create]
    set next [lrepeat [llength $groups] {}]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance index node
      set object [lindex $node 0]
      if {[dict exists $placed $object] || [lindex $sizes $index] >= $count} continue
      dict set placed $object 1
      lset sizes $index [expr {[lindex $sizes $index] + 1}]
      lset next $index [concat [lindex $next $index] [list $node]]
    }
    foreach node $nodes {
      if {[dict exists $placed [lindex $node 0]]} continue
      set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
      lset sizes $smallest [expr {[lindex $sizes $smallest] + 1}]
      lset next $smallest [concat [lindex $next $smallest] [list $node]]
    }
    set groups [lsearch -all -inline -not -exact $next {}]
  }
  return $groups
}

# level 2 groups drivers inside one placement region only, so that its driver can stand in
# that region beside them. A group that mixed register file gates with drivers outside the
# region put 124 ps of slew on the gates' clock pins.
proc ::clock_region_clusters {nodes count span} {
  set parts [dict create]
  foreach node $nodes {
    set object [lindex $node 0]
    set group [expr {[string match *dbInst* $object] ? [$object getGroup] : "NULL"}]
    dict lappend parts $group $node
  }
  set clusters {}
  dict for {group part} $parts {
    lappend clusters {*}[clock_clusters $part $count $span]
  }
  return $clusters
}

# a point clear of the macros and their halos, moved sideways to the nearer edge
proc ::clock_clear_point {x y} {
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - 1.0 : $x1 + 1.0}]
    }
  }
  return [list $x $y]
}

proc ::clock_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  utl::error FLW 31 "no clock input on [$inst getName]"
}

proc ::clock_connect {node net} {
  set object [lindex $node 0]
  set iterm [expr {[string match *dbITerm* $object] ? $object : [clock_input_pin $object]}]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc ::clock_centre {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap node $loads {lindex $node 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap node $loads {lindex $node 2}]] / [llength $loads]}]
  return [list $x $y]
}

proc ::clock_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  lassign [clock_clear_point $x $y] x y
  $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
    [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
  $inst setPlacementStatus PLACED
}

# a new driver of the given loads, at the given point or at their centre
proc ::clock_driver {cell name loads {point {}}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach node $loads {
    clock_connect $node $net
  }
  [$inst getFirstOutput] connect $net
  if {![llength $point]} {
    set point [clock_centre $loads]
  }
  clock_place $inst {*}$point
  return [clock_node $inst]
}

proc ::clock_gate_master {gate} {
  regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> flavour
  return [[ord::get_db] findMaster ${::clock_gate}_ASAP7_75t_$flavour]
}

proc ::clock_pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [clock_node $iterm] }
  }
  return $pins
}

# one gate per cluster of a gate's flip-flops: the gate keeps the first cluster, and each
# other cluster gets a clone with the same enable and test enable
proc ::clock_clone_gate {gate} {
  set block [ord::get_db_block]
  set net [[$gate getFirstOutput] getNet]
  $gate swapMaster [clock_gate_master $gate]
  set clusters [clock_clusters [clock_pins_of $net] $::clock_leaf_pins $::clock_gate_span]
  clock_place $gate {*}[clock_centre [lindex $clusters 0]]
  set drivers [list [clock_node $gate]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    set name [$gate getName]_clone[incr index]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_clk]
    $clone_net setSigType CLOCK
    foreach node $cluster {
      clock_connect $node $clone_net
    }
    [$clone findITerm GCLK] connect $clone_net
    clock_place $clone {*}[clock_centre $cluster]
    lappend drivers [clock_node $clone]
  }
  incr ::clock_tree_clones $index
  return $drivers
}

# a driver joins the placement region of most of its loads, where most lie in one, and
# moves inside it. Left out of every region, the legalizer pushes it past the edge of the
# run of abutting regions, and a driver of register file and lane gates stood 40 um from
# its loads. The regions' own hook joins only drivers whose loads all lie in one region.
proc ::clock_join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match clock_* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set groups [dict create]
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        dict incr groups [[$iterm getInst] getGroup]
      }
      set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
      if {$group eq "NULL"} continue
      $group addInst $inst
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      incr joined
      set changed 1
    }
  }
  utl::report "clock tree: $joined drivers joined the regions of their loads"
}

proc ::build_clock_tree {root_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findNet $root_name]
  set ::clock_tree_clones 0

  set ::clock_macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 2.0}] \
      [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 2.0}]]
  }

  # loads of the root net. The SRAM gates are held back.
  set gates {}
  set sram_gates {}
  set pins {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [clock_node $iterm]
    } elseif {[string match */u_ram_gate/u_icg [$inst getName]]} {
      lappend sram_gates $inst
    } else {
      lappend gates $inst
    }
  }

  # leaf drivers: a buffer for each cluster of ungated flip-flops, and a gate or gate clone
  # for each cluster of gated ones
  set leaves {}
  set serial 0
  foreach cluster [clock_clusters $pins $::clock_leaf_pins $::clock_leaf_span] {
    lappend leaves [clock_driver $::clock_leaf_buffer clock_leaf_[incr serial] $cluster]
  }
  set leaf_buffers $serial
  foreach gate $gates {
    lappend leaves {*}[clock_clone_gate $gate]
  }

  # SRAM clocks
  # the SRAM holds its inputs for 50 ps, more than a request register's clock to output at
  # FF, so each SRAM gate stands at level 2, beside its macro's clock pin, and clocks the
  # macro one level ahead of the registers that drive it.
  set sram_nodes {}
  foreach gate $sram_gates {
    $gate swapMaster [clock_gate_master $gate]
    clock_place $gate {*}[clock_centre [clock_pins_of [[$gate getFirstOutput] getNet]]]
    lappend sram_nodes [clock_node $gate]
  }

  # levels above the leaves, each grouping the drivers of the level below
  set nodes $leaves
  set level 1
  set counts {}
  set levels [dict create]
  while {[llength $nodes] > 1} {
    incr level
    if {$level == 3} {
      lappend nodes {*}$sram_nodes
    }
    lassign [clock_level_limits $level] loads span cell
    set drivers {}
    set serial 0
    if {$level >= 4} {
      set clusters [clock_compact_clusters $nodes $loads $span]
    } elseif {$level == 2} {
      set clusters [clock_region_clusters $nodes $loads $span]
    } else {
      set clusters [clock_clusters $nodes $loads $span]
    }
    foreach cluster $clusters {
      set driver_cell [expr {[clock_weight $cluster] > $loads ? $::clock_strong_buffer : $cell}]
      lappend drivers [clock_driver $driver_cell clock_l${level}_[incr serial] $cluster]
    }
    lappend counts "$serial at level $level"
    dict set levels $level $drivers
    set nodes $drivers
  }
  clock_connect [lindex $nodes 0] $root

  # repeaters on the top levels
  # from level 5 up a driver reaches loads up to 150 um away. The tree builder's wire repair
  # put repeaters on some of those nets only, which made their branches a level deeper, so
  # instead every load of a level whose longest wire exceeds 100 um gets a BUFx24 halfway to
  # its driver.
  set repeaters 0
  dict for {level drivers} $levels {
    if {$level < 5} continue
    set longest 0.0
    foreach driver $drivers {
      foreach load [clock_pins_of [[[lindex $driver 0] getFirstOutput] getNet]] {
        set node [clock_node [[lindex $load 0] getInst]]
        set longest [expr {max($longest, abs([lindex $node 1] - [lindex $driver 1]) + abs([lindex $node 2] - [lindex $driver 2]))}]
      }
    }
    if {$longest <= 100.0} continue
    foreach driver $drivers {
      set net [[[lindex $driver 0] getFirstOutput] getNet]
      foreach load [clock_pins_of $net] {
        set node [clock_node [[lindex $load 0] getInst]]
        set point [list [expr {([lindex $node 1] + [lindex $driver 1]) / 2}] [expr {([lindex $node 2] + [lindex $driver 2]) / 2}]]
        clock_connect [clock_driver $::clock_strong_buffer clock_r${level}_[incr repeaters] [list $node] $point] $net
      }
    }
    lappend counts "repeaters after level $level"
  }
  clock_join_regions


  utl::report "clock tree: $leaf_buffers leaf buffers, [llength $gates] gates and $::clock_tree_clones gate clones"
  utl::report "clock tree: [join $counts {, }], and [llength $sram_gates] SRAM gates at level 2"
}
