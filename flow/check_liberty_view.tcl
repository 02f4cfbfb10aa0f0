source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the SDC's driving cells, less those of the clock ports. OpenSTA has no command that
# removes a driving cell, so the cell is cleared through the command under set_driving_cell.
proc read_constraints {} {
  read_sdc $::env(MUDET_SDC)
  foreach port [get_ports {clk ring_clk}] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
}

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# view in a wrapper
# the view is timed as the only instance of a wrapper, in an openroad session of its own,
# which writes the slack of every port with and without the SDC's derates, one port a line.
if {[env_var_exists_and_non_empty VIEW_WRAPPER]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)

  # wrapper netlist from the view's own pins
  set cell [get_lib_cells mudet/mudet]
  set ports {}
  set declarations {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set indices {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend ports $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
  }
  $iterator finish
  set connections {}
  foreach name $ports { lappend connections ".$name\($name\)" }
  set file [open $::env(VIEW_WRAPPER).v w]
  puts $file "module mudet_view ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  mudet u_view ([join $connections {, }]);"
  puts $file "endmodule"
  close $file

  # port slacks
  read_verilog $::env(VIEW_WRAPPER).v
  link_design mudet_view
  read_constraints
  set_propagated_clock [all_clocks]
  set file [open $::env(VIEW_WRAPPER).txt w]
  dict for {name slacks} [port_slacks [concat [all_inputs] [all_outputs]]] { puts $file "ocv $name $slacks" }
  unset_timing_derate
  dict for {name slacks} [port_slacks [concat [all_inputs] [all_outputs]]] { puts $file "nominal $name $slacks" }
  foreach port [all_outputs] {
    set pin [get_pins u_view/[get_full_name $port]]
    puts $file "delay [get_full_name $port] [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]"
  }
  close $file
  exit
}

# flat timing
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_registers.tcl]

set interfaces {
  tone input {tone_valid tone_tag[*] tone_bin[*] tone_data[*]} clk
  llr output {llr_valid[*] llr_bin[*] llr_data[*]} clk
  ring_in input {ring_in_valid ring_in_head ring_in_data[*] ring_id[*]} ring_clk
  ring_out output {ring_out_valid ring_out_head ring_out_data[*]} ring_clk
}
set flat [dict create ocv [port_slacks [concat [all_inputs] [all_outputs]]]]

# the SDC counts the port delays from the clock arrival at a reference register, which
# sdc.tcl keeps in ::clock_arrival::chosen. Setup takes its late arrival, hold its early one.
set references {}
foreach name [array names ::clock_arrival::chosen] {
  dict set references ocv [lindex [split $name ,] 0] [list \
    [get_property $::clock_arrival::chosen($name) arrival_max_rise] \
    [get_property $::clock_arrival::chosen($name) arrival_min_rise]]
}

unset_timing_derate
dict set flat nominal [port_slacks [concat [all_inputs] [all_outputs]]]
foreach name [array names ::clock_arrival::chosen] {
  dict set references nominal [lindex [split $name ,] 0] [list \
    [get_property $::clock_arrival::chosen($name) arrival_max_rise] \
    [get_property $::clock_arrival::chosen($name) arrival_min_rise]]
}

# clock insertion over every register and macro clock pin, and at the port registers
set insertion {}
foreach clock {clk ring_clk} {
  set fall_edge [sta::time_sta_ui [[get_clocks $clock] time fall]]
  set pins [get_pins -quiet [all_registers -clock_pins -clock $clock]]
  foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    set times {}
    foreach pin $pins {
      set time [get_property $pin $property]
      if {[string is double -strict $time]} { lappend times $time }
    }
    if {![llength $times]} { error "no $property at the clock pins of $clock" }
    set times [lsort -real $times]
    set edge [expr {[string match *fall $property] ? $fall_edge : 0.0}]
    set bound [expr {([string match *min* $property] ? [lindex $times 0] : [lindex $times end]) - $edge}]
    dict set insertion $clock [string map {arrival_ ""} $property] $bound
  }
}
set port_clocks {}
foreach {interface direction ports clock} $interfaces {
  set arrivals {}
  foreach pin [register_clock_pins $direction $ports] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} { error "no registers behind the $interface ports" }
  set arrivals [lsort -real $arrivals]
  dict set port_clocks $interface [list [llength $arrivals] [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}

# view file
# every line of the view must be read, so a line of another form stops the check
set file [open $::env(VIEW_LIB)]
set lines [split [read $file] \n]
close $file
set stack {}
set pins {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*$|^\s*/\*.*\*/\s*$} $line]} continue
  if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> type name]} {
    lappend stack [list $type $name]
    if {$type eq "pin"} { set pin $name; dict set pins $pin {} }
    if {$type eq "timing"} { set timing [dict create] }
    continue
  }
  if {[regexp {^\s*\}\s*$} $line]} {
    if {![llength $stack]} { error "view line $number closes no group" }
    if {[lindex $stack end 0] eq "timing"} { dict lappend pins $pin $timing }
    set stack [lrange $stack 0 end-1]
    continue
  }
  if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$} $line -> key value]} {
    if {[lindex $stack end 0] eq "timing"} { dict set timing $key [string trim $value] }
    continue
  }
  if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
    if {$key eq "values" && [lindex $stack end-1 0] eq "timing"} {
      dict set timing [lindex $stack end 0] [split [string map {\" "" " " ""} $value] ,]
    }
    continue
  }
  error "view line $number is not read: [string trim $line]"
}
if {[llength $stack]} { error "view ends inside [lindex $stack end 0]" }

proc view_arcs {pins pin type} {
  set arcs {}
  if {[dict exists $pins $pin]} {
    foreach timing [dict get $pins $pin] {
      if {[dict exists $timing timing_type] && [dict get $timing timing_type] eq $type} { lappend arcs $timing }
    }
  }
  return $arcs
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# wrapper session
set ::env(VIEW_WRAPPER) $::env(OBJECTS_DIR)/[file rootname [file tail $::env(VIEW_LIB)]]_wrapper
file delete $::env(VIEW_WRAPPER).txt
exec -ignorestderr $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 [info script] > $::env(VIEW_WRAPPER).log
set file [open $::env(VIEW_WRAPPER).txt]
set wrapper {}
foreach line [split [string trimright [read $file] \n] \n] {
  if {![regexp {^(ocv|nominal) (\S+) (\S+) (\S+)$} $line -> mode name setup hold] &&
      ![regexp {^(delay) (\S+) (\S+)$} $line -> mode name setup]} {
    error "wrapper line is not read: $line"
  }
  dict set wrapper $mode $name [expr {$mode eq "delay" ? $setup : [list $setup $hold]}]
}
close $file

set failures 0
proc verdict {ok line} {
  puts "$line  [expr {$ok ? "pass" : "FAIL"}]"
  if {!$ok} { incr ::failures }
}
proc limit {value} { return [expr {max(2.0, 0.01 * abs($value))}] }

puts "view [file tail $::env(VIEW_LIB)] against the flat layout at corner $::env(CORNER), in ps"

# clock insertion
puts [format "%-9s %-9s %9s %9s %9s %7s" clock edge view sta difference limit]
foreach clock {clk ring_clk} {
  foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
    set arcs [lmap arc [view_arcs $pins $clock $type] { if {[dict get $arc timing_sense] ne "positive_unate"} continue; set arc }]
    if {[llength $arcs] != 1 || ![dict exists [lindex $arcs 0] cell_rise] || ![dict exists [lindex $arcs 0] cell_fall]} {
      verdict 0 [format "%-9s %-9s no single %s with rise and fall" $clock $side $type]
      continue
    }
    foreach edge {rise fall} {
      set value [lindex [dict get [lindex $arcs 0] cell_$edge] 0]
      set sta [dict get $insertion $clock ${side}_$edge]
      set difference [expr {$value - $sta}]
      verdict [expr {abs($difference) <= [limit $value]}] [format "%-9s %-9s %9.2f %9.2f %9.2f %7.2f" \
        $clock ${side}_$edge $value $sta $difference [limit $value]]
    }
  }
}
puts [format "%-9s %-9s %9s %9s %9s %9s" interface clock registers min mean max]
dict for {interface figures} $port_clocks {
  lassign $figures count minimum mean maximum
  puts [format "%-9s %-9s %9d %9.2f %9.2f %9.2f" $interface [lindex $interfaces [expr {[lsearch -exact $interfaces $interface] + 3}]] $count $minimum $mean $maximum]
}

# port arcs
# a port's flat slack is set against the wrapper's, moved by the reference register's clock
# arrival. A positive difference is a view that is optimistic.
puts [format "%-9s %-9s %6s %9s %7s  %s" interface check ports worst limit port]
set notes {}
foreach {interface direction ports clock} $interfaces {
  lassign [dict get $references nominal $clock] late early
  set sign [expr {$direction eq "input" ? 1 : -1}]
  set names [lsort -dictionary [lmap port [get_ports -quiet $ports] { get_full_name $port }]]
  if {![llength $names]} {
    verdict 0 [format "%-9s %-9s no ports" $interface all]
    continue
  }
  foreach check {setup hold} {
    set worst ""
    set worst_limit 0.0
    set worst_port ""
    set missing {}
    foreach name $names {
      if {$direction eq "input"} {
        set arcs [view_arcs $pins $name ${check}_rising]
        set values {}
        foreach arc $arcs {
          if {[dict get $arc related_pin] eq $clock} {
            lappend values {*}[dict get $arc rise_constraint] {*}[dict get $arc fall_constraint]
          }
        }
        if {![llength $values]} { lappend missing $name; continue }
        set basis [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
      } else {
        set arcs [lmap arc [view_arcs $pins $name rising_edge] { if {[dict get $arc related_pin] ne $clock} continue; set arc }]
        if {![llength $arcs] || ![dict exists $wrapper delay $name]} { lappend missing $name; continue }
        set basis [dict get $wrapper delay $name]
      }
      set index [expr {$check eq "setup" ? 0 : 1}]
      set flat_slack [lindex [dict get $flat nominal $name] $index]
      if {![dict exists $wrapper nominal $name]} { lappend missing $name; continue }
      set view_slack [lindex [dict get $wrapper nominal $name] $index]
      if {![finite $flat_slack] || ![finite $view_slack]} { lappend missing $name; continue }
      set shift [expr {$check eq "setup" ? -$sign * $late : $sign * $early}]
      set difference [expr {$view_slack + $shift - $flat_slack}]
      if {$direction eq "output" && $check eq "hold"} {
        # the view has the late clock-to-output only, which also serves hold
        lappend notes [list $interface $difference $name]
        continue
      }
      if {$worst eq "" || abs($difference) - [limit $basis] > abs($worst) - $worst_limit} {
        set worst $difference
        set worst_limit [limit $basis]
        set worst_port $name
      }
    }
    if {$direction eq "output" && $check eq "hold"} continue
    if {[llength $missing]} {
      verdict 0 [format "%-9s %-9s %6d no %s arc to %s for %d ports (%s)" $interface $check [llength $names] $check $clock [llength $missing] [lindex $missing 0]]
      continue
    }
    verdict [expr {abs($worst) <= $worst_limit}] [format "%-9s %-9s %6d %9.2f %7.2f  %s" $interface $check [llength $names] $worst $worst_limit $worst_port]
  }
}

# figures that the view does not carry
# write_timing_model sets the derates aside, so the level above misses the block's own OCV
# on the input arcs. The view has the late clock-to-output only, which also serves hold.
proc figure {value} {
  if {$value eq ""} { return none }
  return [format %.2f $value]
}
puts "not in the view and not judged, optimistic where positive:"
puts [format "%-9s %-9s %9s  %s" interface check worst port]
foreach {interface direction ports clock} $interfaces {
  lassign [dict get $references ocv $clock] late early
  set sign [expr {$direction eq "input" ? 1 : -1}]
  foreach check {setup hold} {
    set worst {"" none}
    set index [expr {$check eq "setup" ? 0 : 1}]
    foreach name [lmap port [get_ports -quiet $ports] { get_full_name $port }] {
      if {![dict exists $wrapper ocv $name] || ![finite [lindex [dict get $wrapper ocv $name] $index]]} continue
      set shift [expr {$check eq "setup" ? -$sign * $late : $sign * $early}]
      set difference [expr {[lindex [dict get $wrapper ocv $name] $index] + $shift - [lindex [dict get $flat ocv $name] $index]}]
      if {[lindex $worst 0] eq "" || $difference > [lindex $worst 0]} { set worst [list $difference $name] }
    }
    puts [format "%-9s %-9s %9s  %s" $interface $check/ocv [figure [lindex $worst 0]] [lindex $worst 1]]
  }
}
foreach interface {llr ring_out} {
  set worst {"" none}
  foreach note $notes {
    if {[lindex $note 0] eq $interface && ([lindex $worst 0] eq "" || [lindex $note 1] > [lindex $worst 0])} {
      set worst [lrange $note 1 2]
    }
  }
  puts [format "%-9s %-9s %9s  %s" $interface hold/early [figure [lindex $worst 0]] [lindex $worst 1]]
}

if {$failures} {
  error "[file tail $::env(VIEW_LIB)]: $failures figures beyond the limit"
}
puts "[file tail $::env(VIEW_LIB)]: every figure within the limit"
