# Clock wire calibration

source [file join [file dirname [info script]] target_session.tcl]
setting TARGET_LAYOUT $RESULTS_DIR/final.def
setting TARGET_REPORTS $RESULTS_DIR/targets
setting WIRE_RC_PASS {extracted}
setting CLOCK_WIRE_C 0.0
setting CLOCK_WIRE_R 0.0
setting CALIBRATION_TABLE $TARGET_REPORTS/clock_wire_extracted.txt
setting SIGNOFF_SPEF ""

# Pick the pass: the extracted routed wire, or the placement estimate with given clock wire values
if {$WIRE_RC_PASS ni {extracted estimated}} {
  stop "unknown pass '$WIRE_RC_PASS' (extracted or estimated)"
}
puts "clock wire calibration: $WIRE_RC_PASS pass on $TARGET_LAYOUT"
set block [read_layout $TARGET_LAYOUT]
read_corner_libraries ss_100C_1v60
if {$WIRE_RC_PASS eq "extracted" && $SIGNOFF_SPEF ne ""} {
  require_file $SIGNOFF_SPEF
  read_spef $SIGNOFF_SPEF
  set parasitics_source "sign-off extraction, $SIGNOFF_SPEF"
} elseif {$WIRE_RC_PASS eq "extracted"} {
  load_parasitics $block slow
} else {
  require_file $PLATFORM_DIR/setRC.tcl
  source $PLATFORM_DIR/setRC.tcl
  if {$CLOCK_WIRE_C <= 0.0 || $CLOCK_WIRE_R <= 0.0} {
    stop "the estimated pass needs CLOCK_WIRE_C (pF/um) and CLOCK_WIRE_R (kohm/um)"
  }
  set_wire_rc -clock -capacitance $CLOCK_WIRE_C -resistance $CLOCK_WIRE_R
  estimate_parasitics -placement
  set parasitics_source "estimate_parasitics -placement, clock wire $CLOCK_WIRE_C pF/um and $CLOCK_WIRE_R kohm/um"
}
read_mode_constraints func slow

# Sort the clock nets into trunk nets, which carry the wide rule, and leaf nets
set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
  stop "no clock nets found"
}

# Read the wire capacitance that the timer holds for a net, in pF
proc wire_cap {net_name} {
  set net [sta::find_net $net_name]
  if {$net eq "" || $net eq "NULL"} {
    stop "no timing net $net_name"
  }
  return [expr {[as_number [$net wire_capacitance [sta::cmd_scene] max] "wire capacitance of $net_name"] * 1e12}]
}

set classes {trunk {0 0 0.0} leaf {0 0 0.0}}
set net_lines {}
foreach net $clock_nets {
  set class [expr {[$net getNonDefaultRule] ne "NULL" ? "trunk" : "leaf"}]
  set name [$net getName]
  set routed [expr {[$net getWire] eq "NULL" ? 0 : 1}]
  set cap [wire_cap $name]
  lassign [dict get $classes $class] count routed_count total_cap
  dict set classes $class [list [incr count] [expr {$routed_count + $routed}] [expr {$total_cap + $cap}]]
  lappend net_lines [format "%-6s %d %10.5f %s" $class $routed $cap $name]
}

# Read the late clock arrival at every core_clk sink, taken as the earlier of rise and fall
set source [get_property [get_clocks core_clk] sources]
set port_late [as_number [get_property $source arrival_max_rise] "arrival at the core_clk port"]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {"core_clk" ni $clocks} {
    continue
  }
  set name [get_full_name $pin]
  set late [expr {min([as_number [get_property $pin arrival_max_rise] "late rise at $name"], \
    [as_number [get_property $pin arrival_max_fall] "late fall at $name"]) - $port_late}]
  lappend arrivals [list $name $late]
}
if {[llength $arrivals] == 0} {
  stop "no core_clk sinks found"
}

# Write the figures of this pass
file mkdir $TARGET_REPORTS
set path $TARGET_REPORTS/clock_wire_$WIRE_RC_PASS.txt
set channel [open $path w]
puts $channel "Clock wire, $WIRE_RC_PASS pass, ss_100C_1v60 func, layout $TARGET_LAYOUT"
puts $channel "Parasitics: $parasitics_source"
dict for {class figures} $classes {
  lassign $figures count routed cap
  if {$count == 0} {
    stop "no $class clock nets"
  }
  puts $channel [format "class %-6s nets %5d routed %5d wire_pf %9.4f" $class $count $routed $cap]
}
set sum 0.0
set latest 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
  set latest [expr {max($latest, [lindex $entry 1])}]
}
puts $channel [format "sinks %d mean_ns %.4f latest_ns %.4f" [llength $arrivals] [expr {$sum / [llength $arrivals]}] $latest]
foreach line $net_lines {
  puts $channel "net $line"
}
foreach entry $arrivals {
  puts $channel [format "sink %.4f %s" [lindex $entry 1] [lindex $entry 0]]
}
close $channel
puts "clock wire calibration: wrote $path"

# Compare an estimated pass with the extracted one, net by net and sink by sink
if {$WIRE_RC_PASS eq "estimated"} {
  require_file $CALIBRATION_TABLE
  set channel [open $CALIBRATION_TABLE r]
  set reference_nets [dict create]
  set reference_sinks [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^net (\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> class routed cap name]} {
      dict set reference_nets $name [list $class $cap]
    } elseif {[regexp {^sink (\S+) (\S+)$} $line -> late name]} {
      dict set reference_sinks $name $late
    }
  }
  close $channel
  set ratio {trunk {0.0 0.0} leaf {0.0 0.0}}
  foreach line $net_lines {
    lassign $line class routed cap name
    if {![dict exists $reference_nets $name]} {
      stop "net $name is not in $CALIBRATION_TABLE"
    }
    lassign [dict get $ratio $class] estimated extracted
    dict set ratio $class [list [expr {$estimated + $cap}] [expr {$extracted + [lindex [dict get $reference_nets $name] 1]}]]
  }
  set count 0
  set sum_error 0.0
  set worst_error 0.0
  set reference_latest 0.0
  set reference_sum 0.0
  foreach entry $arrivals {
    lassign $entry name late
    if {![dict exists $reference_sinks $name]} {
      stop "sink $name is not in $CALIBRATION_TABLE"
    }
    set reference [dict get $reference_sinks $name]
    set error [expr {$late - $reference}]
    set sum_error [expr {$sum_error + $error}]
    if {abs($error) > abs($worst_error)} {
      set worst_error $error
    }
    set reference_latest [expr {max($reference_latest, $reference)}]
    set reference_sum [expr {$reference_sum + $reference}]
    incr count
  }
  dict for {class pair} $ratio {
    lassign $pair estimated extracted
    figure clock_wire_${class}_extracted_over_estimated [format %.3f [expr {$extracted / $estimated}]]
  }
  figure clock_wire_estimated_mean_ns [format %.4f [expr {$sum / $count}]]
  figure clock_wire_extracted_mean_ns [format %.4f [expr {$reference_sum / $count}]]
  figure clock_wire_estimated_latest_ns [format %.4f $latest]
  figure clock_wire_extracted_latest_ns [format %.4f $reference_latest]
  figure clock_wire_mean_error_ns [format %.4f [expr {$sum_error / $count}]]
  figure clock_wire_worst_error_ns [format %.4f $worst_error]
}
