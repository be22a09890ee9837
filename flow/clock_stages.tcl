# Clock stage report

# Late arrival at a pin of the edge that follows the port's rising edge
proc edge_arrival {pin inverted} {
  return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

# Write each designed tree cell's arrival, delay and output slew, and each tap's sink arrivals, at the loaded corner
proc report_clock_stages {path} {
  set block [ord::get_db_block]
  set cells {}
  set sinks {}
  walk_clock [[$block findBTerm $::CORE_CLOCK] getNet] 0 none cells sinks
  set rows {}
  foreach entry $cells {
    lassign $entry inst inversions input output
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match clock_* $name] && ![string match $::CLOCK_GATE_MASTER $master]} {
      continue
    }
    set in_pin [sta::find_pin "$name/$input"]
    set out_pin [sta::find_pin "$name/$output"]
    set inverting [inverting_master $master]
    set arrival_in [edge_arrival $in_pin [expr {$inversions % 2}]]
    set arrival_out [edge_arrival $out_pin [expr {($inversions + $inverting) % 2}]]
    set box [$inst getBBox]
    set fanout [expr {[llength [[[$inst findITerm $output] getNet] getITerms]] - 1}]
    lappend rows [list $arrival_in $name [string map {sky130_fd_sc_hd__ {}} $master] [microns [$box xMin]] [microns [$box yMin]] \
      $fanout $inversions [get_property $in_pin slew_max] [expr {$arrival_out - $arrival_in}] [get_property $out_pin slew_max]]
  }
  set channel [open $path w]
  puts $channel "Designed tree cells and gates, late arrivals of the edge that follows the port's rising edge (ns)"
  puts $channel [format "%-40s %-14s %8s %8s %6s %4s %8s %8s %8s %8s" cell master x y fanout inv arrival slew_in delay slew_out]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row arrival name master x y fanout inversions slew_in delay slew_out
    puts $channel [format "%-40s %-14s %8.1f %8.1f %6d %4d %8.3f %8.3f %8.3f %8.3f" $name $master $x $y $fanout $inversions \
      $arrival $slew_in $delay $slew_out]
  }
  puts $channel ""
  puts $channel "Sinks below each tap: late arrival at the sink"
  puts $channel [format "%-40s %6s %6s %8s %8s %8s" tap sinks odd min mean max]
  set by_tap [dict create]
  set all {}
  foreach entry $sinks {
    lassign $entry pin inversions tap
    set arrival [edge_arrival $pin [expr {$inversions % 2}]]
    dict lappend by_tap $tap [list $arrival [expr {$inversions % 2}]]
    lappend all $arrival
  }
  dict for {tap entries} $by_tap {
    set arrivals [lmap entry $entries {lindex $entry 0}]
    set odd [llength [lsearch -all -index 1 $entries 1]]
    puts $channel [format "%-40s %6d %6d %8.3f %8.3f %8.3f" $tap [llength $arrivals] $odd \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts $channel [format "all core_clk sinks: %d, latest %.3f ns, earliest %.3f ns, spread %.3f ns" \
    [llength $all] [tcl::mathfunc::max {*}$all] [tcl::mathfunc::min {*}$all] $spread]
  close $channel
  puts [format "clock stages: latest sink %.3f ns, spread %.3f ns (%s)" [tcl::mathfunc::max {*}$all] $spread $path]
  return $by_tap
}
