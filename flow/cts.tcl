# ERU clock trees

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_stages.tcl]

read_stage_corners place
read_constraints
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set block [ord::get_db_block]
set keepouts [macro_keepouts]
file mkdir $RESULTS_DIR/reports

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Split points into k groups by Manhattan distance, seeded from the farthest points so that each run gives the same groups
proc split_points {points k} {
  set centres [list [centroid $points]]
  set first [lindex [lsort -real -decreasing -index 0 [lmap point $points {list [distance $point [lindex $centres 0]] $point}]] 0 1]
  set centres [list $first]
  while {[llength $centres] < $k} {
    set far {}
    foreach point $points {
      set nearest [tcl::mathfunc::min {*}[lmap centre $centres {distance $point $centre}]]
      if {$far eq {} || $nearest > [lindex $far 0]} {
        set far [list $nearest $point]
      }
    }
    lappend centres [lindex $far 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set groups [lrepeat $k {}]
    set index 0
    foreach point $points {
      set best 0
      for {set c 1} {$c < $k} {incr c} {
        if {[distance $point [lindex $centres $c]] < [distance $point [lindex $centres $best]]} {
          set best $c
        }
      }
      lset groups $best [concat [lindex $groups $best] $index]
      incr index
    }
    set moved {}
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
      } else {
        lappend moved [centroid [lmap index $group {lindex $points $index}]]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [lmap group $groups {expr {[llength $group] > 0 ? $group : [continue]}}]
}

# Estimate a net's wire as the rectilinear spanning tree of its driver and loads
proc tree_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set reach [lrepeat $count Inf]
  set joined [lrepeat $count 0]
  set current 0
  lset joined 0 1
  set length 0.0
  for {set step 1} {$step < $count} {incr step} {
    set from [lindex $points $current]
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $joined $index]} {
        continue
      }
      set d [distance $from [lindex $points $index]]
      if {$d < [lindex $reach $index]} {
        lset reach $index $d
      }
      if {$best < 0 || [lindex $reach $index] < [lindex $reach $best]} {
        set best $index
      }
    }
    set length [expr {$length + [lindex $reach $best]}]
    lset joined $best 1
    set current $best
  }
  return $length
}

# Pick the smallest trunk cell that drives a load with the planned slew
proc trunk_cell {load {limits {}}} {
  if {$limits eq {}} {
    set limits $::TRUNK_MAX_LOADS
  }
  foreach cell $::TRUNK_CELLS limit $limits {
    if {$load <= $limit} {
      return $cell
    }
  }
  return [lindex $::TRUNK_CELLS end]
}

# Move a point out of the macros and their channels
proc free_point {point} {
  lassign $point x y
  if {[inside_any $x $y $::keepouts]} {
    return [nearest_exit $x $y $::keepouts 2.0]
  }
  return $point
}

proc input_cap {cell} {
  set pins [get_lib_pins */$cell/A]
  if {[llength $pins] == 0} {
    set pins [get_lib_pins */$cell/CLK]
  }
  return [get_property [lindex $pins 0] capacitance]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Insert a trunk buffer ahead of given load pins and return it
proc trunk_buffer {name cell point loads} {
  set load_net [[lindex $loads 0] getNet]
  insert_buffer -load_pins [lmap iterm $loads {pin_of $iterm}] -buffer_cell $cell -location $point \
    -buffer_name $name -net_name $name
  set buffer [driver_of [[lindex $loads 0] getNet]]
  if {$buffer eq "NULL" || ![string match $name* [$buffer getName]]} {
    puts "ERROR: no buffer $name ahead of [[[lindex $loads 0] getInst] getName]"
    exit 1
  }
  return $buffer
}

# Find the unit clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match $CLOCK_GATE_MASTER [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
puts "[llength $gates] unit clock gates"

# Split sinks into groups whose box is at most a span across, splitting the widest group first
proc span_groups {points span} {
  set groups [list [lsearch -all [lrepeat [llength $points] x] x]]
  while {1} {
    set widest -1
    set widest_size 0
    set index 0
    foreach group $groups {
      set xs [lmap i $group {lindex $points $i 0}]
      set ys [lmap i $group {lindex $points $i 1}]
      set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$size > $span && $size > $widest_size && [llength $group] > 1} {
        set widest $index
        set widest_size $size
      }
      incr index
    }
    if {$widest < 0} {
      return $groups
    }
    set group [lindex $groups $widest]
    set halves [split_points [lmap i $group {lindex $points $i}] 2]
    set groups [lreplace $groups $widest $widest {*}[lmap half $halves {lmap j $half {lindex $group $j}}]]
  }
}

# Join each small group without a memory pin to the nearest large group
proc join_small {groups points loads smallest span} {
  set large {}
  set small {}
  foreach group $groups {
    set memory 0
    foreach i $group {
      if {[is_macro [[lindex $loads $i] getInst]]} {
        set memory 1
      }
    }
    if {[llength $group] >= $smallest || $memory} {
      lappend large $group
    } else {
      lappend small $group
    }
  }
  if {[llength $large] == 0} {
    return [list [concat {*}$groups]]
  }
  set centres [lmap group $large {centroid [lmap i $group {lindex $points $i}]}]
  set apart {}
  foreach group $small {
    set centre [centroid [lmap i $group {lindex $points $i}]]
    set best 0
    for {set k 1} {$k < [llength $large]} {incr k} {
      if {[distance $centre [lindex $centres $k]] < [distance $centre [lindex $centres $best]]} {
        set best $k
      }
    }
    if {[distance $centre [lindex $centres $best]] <= $span / 2} {
      lset large $best [concat [lindex $large $best] $group]
    } else {
      lappend apart $group
    }
  }
  return [concat $large $apart]
}

# Copy a unit gate, with the same enable and test inputs, to drive a group of the unit's sinks
proc copy_gate {gate name point loads} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
  $copy setPlacementStatus PLACED
  return $copy
}

# Give each group of a unit's sinks, a group of memories among them, a gate of its own at the group's centre.
# The copies share the unit's enable, and the gate's clock is earlier than the registers', so the enable has most of
# a cycle to reach the farthest copy.
set taps {}
set leaf_nets {}
set copies {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set points [lmap iterm $loads {pin_point $iterm}]
  regsub -all {[^A-Za-z0-9]+} [string map {.u_gate {} .u_clock_gate {}} [$gate getName]] _ unit
  set number 0
  foreach group [join_small [span_groups $points $GATE_GROUP_SPAN] $points $loads $GATE_GROUP_SMALLEST $GATE_GROUP_SPAN] {
    set point [free_point [centroid [lmap i $group {lindex $points $i}]]]
    if {$number == 0} {
      set inst $gate
      $gate setLocation [dbu [lindex $point 0]] [dbu [lindex $point 1]]
      $gate setPlacementStatus PLACED
    } else {
      set inst [copy_gate $gate clock_gate_${unit}_$number $point [lmap i $group {lindex $loads $i}]]
      lappend copies $inst
    }
    lappend taps [list [$inst findITerm CLK] $point]
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    puts [format "gate %s: %d sinks, placed at %.1f %.1f" [$inst getName] [llength $group] {*}$point]
    incr number
  }
}
set gates [concat $gates $copies]
global_connect

# Give the ungated registers taps of the same depth, each a clock buffer in the place of a gate at the centre of
# its group of registers, so that they need no delay chains to meet the gated branches.
set clock_net [[$block findBTerm $CORE_CLOCK] getNet]
set free {}
foreach iterm [$clock_net getITerms] {
  if {![string match $CLOCK_GATE_MASTER [[[$iterm getInst] getMaster] getName]]} {
    lappend free $iterm
  }
}
set free_points [lmap iterm $free {pin_point $iterm}]
set number 0
foreach group [join_small [span_groups $free_points $GATE_GROUP_SPAN] $free_points $free $GATE_GROUP_SMALLEST $GATE_GROUP_SPAN] {
  set loads [lmap index $group {lindex $free $index}]
  set point [free_point [centroid [lmap index $group {lindex $free_points $index}]]]
  set tap [trunk_buffer free_tap_$number $FREE_TAP_CELL $point $loads]
  lappend taps [list [$tap findITerm A] $point]
  lappend leaf_nets [[[$tap findITerm X] getNet] getName]
  puts [format "free tap %s: %d ungated sinks, placed at %.1f %.1f" [$tap getName] [llength $loads] {*}$point]
  incr number
}

# Group the taps under branch buffers, as few as keep each branch's load within the largest trunk cell
set tap_points [lmap tap $taps {lindex $tap 1}]
set largest [lindex $TRUNK_MAX_LOADS end]
for {set count 1} {$count <= [llength $taps]} {incr count} {
  set branches [split_points $tap_points $count]
  set fits 1
  foreach branch $branches {
    set points [lmap index $branch {lindex $tap_points $index}]
    set load [expr {[tree_length [concat [list [centroid $points]] $points]] * $TRUNK_WIRE_CAP + [llength $points] * 0.005}]
    if {$load > $largest} {
      set fits 0
    }
  }
  if {$fits} {
    break
  }
}
puts "[llength $taps] taps under [llength $branches] branch buffers"

# Drive each branch from the root by its own chain of equal segments, along the south rows first and then north,
# so that every tap is the same number of trunk buffers from the port
set port_box [[lindex [[$block findBTerm $CORE_CLOCK] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_point [free_point [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [expr {[microns [$core yMin]] + 5.0}]]]
set trunk_cells {}
set stage_table {}
set number 0
foreach branch $branches {
  set loads [lmap index $branch {lindex [lindex $taps $index] 0}]
  set points [lmap index $branch {lindex $tap_points $index}]
  set branch_point [free_point [centroid $points]]
  set load [expr {[tree_length [concat [list $branch_point] $points]] * $TRUNK_WIRE_CAP}]
  foreach iterm $loads {
    set load [expr {$load + [input_cap [[[$iterm getInst] getMaster] getName]]}]
  }
  set cell [trunk_cell $load]
  set buffer [trunk_buffer clock_branch_$number $cell $branch_point $loads]
  lappend trunk_cells $buffer
  lappend stage_table [list $TRUNK_LEVELS [$buffer getName] $cell $branch_point $load]

  # Place the chain's buffers at equal steps along the way, last first
  lassign $root_point x0 y0
  lassign $branch_point x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set next $buffer
  set next_point $branch_point
  for {set level [expr {$TRUNK_LEVELS - 1}]} {$level >= 0} {incr level -1} {
    set step [expr {$length * $level / $TRUNK_LEVELS}]
    if {$step <= $across} {
      set point [list [expr {$x0 + ($x1 > $x0 ? $step : -$step)}] $y0]
    } else {
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($step - $across)}]]
    }
    set point [free_point $point]
    set load [expr {[distance $point $next_point] * $TRUNK_WIRE_CAP + [input_cap [[$next getMaster] getName]]}]
    set cell [trunk_cell $load]
    set kind [expr {$level == 0 ? "root" : "stage"}]
    set next [trunk_buffer clock_${kind}_${number}_$level $cell $point [list [$next findITerm A]]]
    lappend trunk_cells $next
    lappend stage_table [list $level [$next getName] $cell $point $load]
    set next_point $point
  }
  incr number
}
set_dont_touch [concat $trunk_cells $gates]
legalise

# Write the planned trunk
set channel [open $RESULTS_DIR/reports/clock_trunk_plan.txt w]
puts $channel [format "%-6s %-24s %-28s %9s %9s %10s" level buffer cell x y load_pf]
foreach row [lsort -integer -index 0 $stage_table] {
  lassign $row level name cell point load
  puts $channel [format "%-6d %-24s %-28s %9.1f %9.1f %10.4f" $level $name $cell {*}$point $load]
}
close $channel

# Build the leaf trees below the taps, and the small fe_clk tree
lappend leaf_nets [[[$block findBTerm $FE_CLOCK] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -apply_ndr none {*}$tool_cts_options

# Bring each tap whose sinks see the edge early up to the latest, by clock buffers ahead of the tap.
# Taps over a few memories or registers have leaf trees of one or two levels, against three or four elsewhere.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
set arrivals {}
foreach tap $taps {
  set inst [[lindex $tap 0] getInst]
  set output [expr {[string match free_tap_* [$inst getName]] ? "X" : "GCLK"}]
  set sinks [sinks_below [[$inst findITerm $output] getNet]]
  set values [lmap pin $sinks {get_property $pin arrival_max_rise}]
  lappend arrivals [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set latest [tcl::mathfunc::max {*}$arrivals]
set padding {}
unset_dont_touch [concat $trunk_cells $gates]
foreach tap $taps mean $arrivals {
  set count [expr {int(($latest - $mean) / $PAD_DELAY + 0.5)}]
  set input [lindex $tap 0]
  for {set step 0} {$step < $count} {incr step} {
    set pad [trunk_buffer clock_pad [lindex $PAD_CELLS 0] [lindex $tap 1] [list $input]]
    lappend padding $pad
    set input [$pad findITerm A]
  }
  if {$count > 0} {
    puts [format "tap %s: mean sink arrival %.3f ns, %d pad buffers" [[[lindex $tap 0] getInst] getName] $mean $count]
  }
}
set_dont_touch [concat $trunk_cells $gates $padding]
legalise

# Follow each clock from its port through buffers and gates
proc clock_network {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [list $::CORE_CLOCK $::FE_CLOCK] {
    lappend nets [[$block findBTerm $name] getNet]
  }
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf)} $master_name] && $pin eq "A") ||
          ([string match $::CLOCK_GATE_MASTER $master_name] && $pin eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $seen
}

# Give the trunks double width and spacing. A trunk is a clock net that drives no register or macro clock pin,
# and the clock layers of set_routing_layers (met4 and met5) apply to these nets alone.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
set leaves 0
foreach net [clock_network] {
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([is_flop $master] || [is_macro [$iterm getInst]] ||
        [$master findMTerm SCD] ne "NULL")} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock nets: $trunks trunks on $CLOCK_LAYERS with the wide rule, $leaves leaf nets"

# Time with the built tree, whose latency sets the port budgets.
# The constraints find the registers' mean clock arrival when they are read, so they are read with the tree's wires loaded.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# Report the trees
file mkdir $RESULTS_DIR/reports
proc report_trees {file} {
  set channel [open $file w]
  with_output_to_variable skew {report_clock_skew}
  with_output_to_variable latency {report_clock_latency}
  puts $channel $skew
  puts $channel $latency
  puts $skew
  puts $latency
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $channel [format "worst clock slew at a register or macro: %.3f ns at %s" $worst $worst_pin]
  close $channel
  puts [format "worst clock slew %.3f ns at %s" $worst $worst_pin]
}
report_trees $RESULTS_DIR/reports/cts_clocks.rpt
report_clock_stages $RESULTS_DIR/reports/clock_stages_cts.txt

# Repair slew, setup and hold at both corners, keeping a hold margin.
# Cells stay where they are and no new logic is made, so that a plain legalisation leaves the channels and the leaf buffers as they are.
# Closing the channels here pushed leaf buffers across the staging macros.
repair_design
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -skip_pin_swap {*}$tool_repair_in_place
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$tool_repair_in_place
detailed_placement

check_placement -verbose
save_stage cts

# Report timing at each corner
estimate_parasitics -placement
report_trees $RESULTS_DIR/reports/cts_clocks_repaired.rpt
report_clock_stages $RESULTS_DIR/reports/clock_stages_repaired.txt
report_checks -path_delay max -group_path_count 5 > $RESULTS_DIR/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $RESULTS_DIR/reports/cts_hold.rpt
puts "tree WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns,\
  hold WNS [format %.3f [sta::worst_slack -min]] ns"
report_design_area
