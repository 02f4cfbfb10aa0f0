set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set failures {}

# original constraints
# they are timed first, in a session of their own, because OpenSTA can't remove the input
# delays with a reference pin that they set, so they can't share one with the view. That
# session is openroad's with the LEFs read, as at sign-off: without them the mean clock
# arrival of the constraints also counts the SRAM clock pins and picks another reference
# register (1.5 ps at the ports on the layout of 3fe22d4).
if {[info exists ::env(VIEW_ORIGINAL)]} {
  set sdc $::env(VIEW_ORIGINAL)
} else {
  set sdc $::env(VIEW_SDC)
  set ::env(VIEW_ORIGINAL) [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
  set child [open "|[list openroad -no_init -no_splash -exit -threads [sta::thread_count] [info script]] 2>@1"]
  unset ::env(VIEW_ORIGINAL)
  set ports {}
  while {[gets $child line] >= 0} {
    if {[regexp {^port (\S+) (\S+) (\S+)$} $line -> name setup hold]} {
      dict set ports $name [list $setup $hold]
      continue
    }
    puts "original: $line"
    regexp {^slack setup (\S+) hold (\S+)$} $line -> slack(original,setup) slack(original,hold)
  }
  if {[catch {close $child}] || ![info exists slack(original,setup)]} {
    puts "FAIL: the original constraints could not be timed"
    exit 1
  }
}

# a step's warnings
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    puts "FAIL: $message"
    exit 1
  }
  return [lsearch -all -inline -nocase [split $output \n] *warning*]
}

source [file join [file dirname [info script]] mended_liberty.tcl]

# kit and SRAM at one corner
# the SRAM comes last, so that the session keeps the kit's units of ps and fF.
set libraries [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
suppress_msg 1212
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain [file join $libraries asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {[llength $files] != 1} {
      puts "FAIL: [llength $files] Liberty files for $group $flavour at $corner"
      exit 1
    }
    if {[catch {read_mended_liberty [lindex $files 0]} message]} {
      puts "FAIL: $message"
      exit 1
    }
  }
}
read_liberty [file join $libraries fakeram7_2048x39.lib]

if {[info exists ::env(VIEW_ORIGINAL)]} {
  set lefs [file join $::env(FLOW_HOME) platforms asap7 lef]
  foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef} {
    read_lef [file join $lefs $lef]
  }
}

# netlist and parasitics
# a cell without Liberty only gets a warning and becomes a black box.
foreach line [captured {
  read_verilog $::env(VIEW_NETLIST)
  link_design mudet
  read_spef $::env(VIEW_SPEF)
}] {
  lappend failures "netlist or parasitics: $line"
}

# constraints
set channel [open $sdc]
set text [read $channel]
close $channel
set view [expr {![info exists ::env(VIEW_ORIGINAL)]}]
if {$view && [regexp -line {^\s*(source|read_sdc|include)\s.*$} $text line]} {
  lappend failures "the view reads another file: $line"
}
set ::clock_tree_built 1
set warnings [captured [list read_sdc $sdc]]
set_propagated_clock [all_clocks]

# the helper updates the timing while the original constraints are read, so the warnings
# of that update are only shown. The view must read without any.
if {$view} {
  foreach line $warnings { lappend failures "reading the view: $line" }
}

# worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    lappend failures "no constrained $check path"
  }
}
if {!$view} {
  foreach failure $failures { puts "FAIL: $failure" }
  if {[llength $failures]} { exit 1 }
  foreach port [get_ports *] {
    puts "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  puts [format "slack setup %.6f hold %.6f" $setup $hold]
  exit 0
}
set slack(view,setup) $setup
set slack(view,hold) $hold

# slack at each port
# the worst slack alone misses a port budget that is wrong on a path with margin.
set largest 0.0
set port_failures {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $ports $name]} {
    lappend port_failures "port $name was not timed with the original constraints"
    continue
  }
  foreach check {setup hold} property {slack_max slack_min} original [dict get $ports $name] {
    set value [get_property $port $property]
    if {$value eq $original} continue
    if {![string is double -strict $value] || ![string is double -strict $original] || max(abs($value), abs($original)) > 1e6} {
      lappend port_failures "$check slack at $name is $value, and $original with the original constraints"
      continue
    }
    set largest [expr {max($largest, abs($value - $original))}]
    if {abs($value - $original) > 1.0} {
      lappend port_failures [format "%s slack at %s is %.3f ps off the original figure" $check $name [expr {$value - $original}]]
    }
  }
}
lappend failures {*}[lrange $port_failures 0 9]
if {[llength $port_failures] > 10} {
  lappend failures "[expr {[llength $port_failures] - 10}] more port slacks off the original figures"
}

# sign-off report
set sources {view original}
if {[info exists ::env(SIGNOFF_REPORT)] && $::env(SIGNOFF_REPORT) ne ""} {
  package require json
  set channel [open $::env(SIGNOFF_REPORT)]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel
  lappend sources signoff
  foreach check {setup hold} {
    set key ${check}_slack_${mode}_${corner}_ns
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      puts "FAIL: the sign-off report has no $key"
      exit 1
    }
    set slack(signoff,$check) [expr {[dict get $figures $key] * 1000.0}]
  }
}

puts [format "%-9s %-6s %-6s %10s %10s" source mode corner "setup ps" "hold ps"]
foreach source $sources {
  puts [format "%-9s %-6s %-6s %10.3f %10.3f" $source $mode $corner $slack($source,setup) $slack($source,hold)]
  foreach check {setup hold} {
    set difference [expr {$slack(view,$check) - $slack($source,$check)}]
    if {abs($difference) > 1.0} {
      lappend failures [format "%s slack of the view is %.3f ps off the %s figure" $check $difference $source]
    }
  }
}

puts [format "%d ports, largest difference from the original %.3f ps" [dict size $ports] $largest]

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS: $sdc at $corner"
