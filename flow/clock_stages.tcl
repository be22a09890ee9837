# Clock stage report

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Late rise arrival and slew at one pin of a cell
proc pin_timing {inst pin} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  return [list [get_property $sta_pin arrival_max_rise] [get_property $sta_pin slew_max]]
}

# Clock sink pins below a net, through buffers
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s)} [$master getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {$output eq "NULL"} {
        set output [[$iterm getInst] findITerm Y]
      }
      lappend sinks {*}[sinks_below [$output getNet]]
    } else {
      lappend sinks [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# Write each trunk cell's arrival, delay and output slew, and each tap's sink arrivals, at the loaded corner.
# Trunk cells are found by name (clock_root, clock_stage, clock_branch, free_tap) and the gates by master.
proc report_clock_stages {path} {
  set block [ord::get_db_block]
  set rows {}
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_(root|stage|branch|pad)} $name]} {
      set input A
      set output X
    } elseif {[string match free_tap_* $name]} {
      set input A
      set output X
      lappend taps $inst
    } elseif {[string match $::CLOCK_GATE_MASTER $master]} {
      set input CLK
      set output GCLK
      lappend taps $inst
    } else {
      continue
    }
    lassign [pin_timing $inst $input] arrival_in slew_in
    lassign [pin_timing $inst $output] arrival_out slew_out
    lassign [location $inst] x y
    set fanout [expr {[llength [[[$inst findITerm $output] getNet] getITerms]] - 1}]
    lappend rows [list $arrival_in $name $master $x $y $fanout $slew_in [expr {$arrival_out - $arrival_in}] $slew_out]
  }
  set channel [open $path w]
  puts $channel "Trunk cells, late rise arrivals at the loaded corner (ns)"
  puts $channel [format "%-44s %-28s %8s %8s %6s %8s %8s %8s %8s" cell master x y fanout arrival slew_in delay slew_out]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row arrival name master x y fanout slew_in delay slew_out
    puts $channel [format "%-44s %-28s %8.1f %8.1f %6d %8.3f %8.3f %8.3f %8.3f" $name [string map {sky130_fd_sc_hd__ {}} $master] \
      $x $y $fanout $arrival $slew_in $delay $slew_out]
  }
  puts $channel ""
  puts $channel "Sinks below each tap: late rise arrival at the sink, and leaf tree delay from the tap's output"
  puts $channel [format "%-44s %6s %8s %8s %8s %8s" tap sinks min mean max leaf_mean]
  set all {}
  foreach tap $taps {
    set output [expr {[string match free_tap_* [$tap getName]] ? "X" : "GCLK"}]
    set sinks [sinks_below [[$tap findITerm $output] getNet]]
    set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
    if {[llength $arrivals] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set tap_out [lindex [pin_timing $tap $output] 0]
    lappend all {*}$arrivals
    puts $channel [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" [$tap getName] [llength $sinks] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $tap_out}]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts $channel [format "all core_clk sinks below taps: %d, latest %.3f ns, earliest %.3f ns, spread %.3f ns" \
    [llength $all] [tcl::mathfunc::max {*}$all] [tcl::mathfunc::min {*}$all] $spread]
  close $channel
  puts [format "clock stages: latest sink %.3f ns, spread %.3f ns (%s)" [tcl::mathfunc::max {*}$all] $spread $path]
}
