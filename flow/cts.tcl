# ERU clock trees

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
source [file join [file dirname [info script]] clock_stages.tcl]

read_stage_corners place
read_constraints

# Price the clock wire as sign-off extracts it. The timer prices a trunk net by the layers that it will be routed on.
proc clock_wire_rc {} {
  set_wire_rc -clock -capacitance $::CLOCK_WIRE_C -resistance $::CLOCK_WIRE_R
  foreach layer {met4 met5} {
    set_layer_rc -layer $layer -capacitance $::CLOCK_WIRE_C -resistance [dict get $::TRUNK_WIRE_R $layer]
  }
}
clock_wire_rc
set_dont_use $DONT_USE

# Cells that placement left in a channel stay there. The channel rule lets a cell stand in a channel when it shares a
# net with a macro, and a register under a memory's gate shared the gate's net with the memory clock pins until taps
# split that net, after which legalisation moved such registers out by up to 540 um, away from their taps' groups.
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_macro $inst] && [$inst isPlaced] && ![$inst isFixed] && [channel_allowed $inst]} {
    dict set ::channel_held [$inst getName] 1
  }
}

set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set block [ord::get_db_block]

# Designed clock cells keep out of the macros and a halo round them. The channels stay open to them, since the
# memories' registers lie there and a tap pushed out of a channel landed across the macro from its group.
set keepouts [macro_keepouts $CLOCK_KEEPOUT_HALO $CLOCK_KEEPOUT_HALO]
set clock_cells {}
file mkdir $RESULTS_DIR/reports
set plan [open $RESULTS_DIR/reports/clock_tree_plan.txt w]
puts $plan [format "%-40s %-14s %8s %8s %6s %9s" cell master x y loads load_pf]

proc plan_row {inst load} {
  set box [$inst getBBox]
  set fanout [expr {[llength [[[output_iterm $inst] getNet] getITerms]] - 1}]
  puts $::plan [format "%-40s %-14s %8.1f %8.1f %6d %9.4f" [$inst getName] \
    [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] [microns [$box xMin]] [microns [$box yMin]] $fanout $load]
}

proc inverter_for {load} {
  return [sized_cell $::TRUNK_INVERTERS $::TRUNK_INVERTER_LOADS $load]
}

proc wire_load {points cell count} {
  return [expr {[tree_length $points] * $::TRUNK_WIRE_CAP + $count * [input_cap $cell]}]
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

# Give the ungated registers a tap buffer in the place of a gate, so that every sink is the same number of stages from the pin
set clock_net [[$block findBTerm $CORE_CLOCK] getNet]
set free {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [lsearch -exact $gates [$iterm getInst]] < 0} {
    lappend free $iterm
  }
}
set free_tap [clock_cell clock_free_tap $FREE_TAP_CELL [free_point [centroid [lmap iterm $free {pin_point $iterm}]]] $free]
puts "[llength $free] ungated core_clk sinks under clock_free_tap"
set units [concat $gates [list $free_tap]]

# Split each unit's sinks into groups of a limited span, memories and registers alike, each under a tap.
# A unit whose taps the gate reaches through two clock inverters gets an inverter at each group's centre, driven by
# inverters beside the gate over wide wire. The gate's slew limit lets it drive only two clock inverters, so the other
# units get clock buffers, whose input is a fifth of an inverter's: a buffer tap beside the gate for each group that it
# reaches, driving the wide wire to its group itself, and for each group beyond that reach a buffer tap at the reach,
# on the way to its group, driven by a buffer beside the gate. The builder's tree below a tap carries the rest.
proc plan_unit {points span tap_cell} {
  set groups [fewest_groups $points [list apply {{limit points} {expr {[span $points] <= $limit}}} $span]]
  set centres [lmap group $groups {free_point [centroid [lmap index $group {lindex $points $index}]]}]
  set gate_point [free_point [centroid $centres]]
  set reach [expr {($::SUB_ROOT_MAX_LOAD - [input_cap $tap_cell]) / $::TRUNK_WIRE_CAP}]
  set tap_points [lmap centre $centres {
    expr {[distance $gate_point $centre] > $reach ? [free_point [toward $gate_point $centre $reach]] : $centre}
  }]
  set reach [list apply {{gate_point tap_cell points} {
    expr {[wire_load [concat [list $gate_point] $points] $tap_cell [llength $points]] <= $::SUB_ROOT_MAX_LOAD}
  }} $gate_point $tap_cell]
  return [list $groups $tap_points $gate_point [fewest_groups $tap_points $reach]]
}

# Buffer form: taps beside the gate for the groups within reach, and for the others taps at the reach under drivers
proc plan_buffers {points span} {
  set groups [fewest_groups $points [list apply {{limit points} {expr {[span $points] <= $limit}}} $span]]
  set centres [lmap group $groups {free_point [centroid [lmap index $group {lindex $points $index}]]}]
  set gate_point [free_point [centroid $centres]]
  set reach [expr {($::SUB_ROOT_MAX_LOAD - $::LEAF_ROOT_LOAD) / $::TRUNK_WIRE_CAP}]
  set tap_points {}
  set far {}
  set index 0
  foreach centre $centres {
    if {[distance $gate_point $centre] > $reach} {
      lappend tap_points [free_point [toward $gate_point $centre $reach]]
      lappend far $index
    } else {
      lappend tap_points $gate_point
    }
    incr index
  }
  set far_points [lmap index $far {lindex $tap_points $index}]
  set test [list apply {{gate_point points} {
    expr {[wire_load [concat [list $gate_point] $points] $::UNIT_BUFFER [llength $points]] <= $::SUB_ROOT_MAX_LOAD}
  }} $gate_point]
  set drivers [lmap group [fewest_groups $far_points $test] {lmap member $group {lindex $far $member}}]
  if {[llength $far] == 0} {
    set drivers {}
  }
  return [list $groups $tap_points $gate_point $drivers [expr {[llength $groups] - [llength $far] + [llength $drivers]}]]
}

set taps {}
foreach unit $units {
  regsub -all {[^A-Za-z0-9]+} [string map {.u_gate {} .u_clock_gate {}} [$unit getName]] _ label
  set label [string trim $label _]
  set net [[output_iterm $unit] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set points [lmap iterm $loads {pin_point $iterm}]
  set drive [expr {[string match $CLOCK_GATE_MASTER [[$unit getMaster] getName]] ? $GATE_MAX_LOAD : $SUB_ROOT_MAX_LOAD}]
  set unit_span $GROUP_SPAN
  lassign [plan_unit $points $unit_span $CLOCK_TAP_CELL] groups tap_points gate_point sub_groups
  if {[llength $sub_groups] * [input_cap [lindex $TRUNK_INVERTERS end]] <= $drive} {
    set form inverters
  } else {
    set form buffers
    while 1 {
      lassign [plan_buffers $points $unit_span] groups tap_points gate_point sub_groups fanout
      if {$fanout * [input_cap $UNIT_BUFFER] <= $drive} {
        break
      }
      set unit_span [expr {$unit_span * 1.25}]
    }
  }
  set tap_cell [expr {$form eq "inverters" ? $CLOCK_TAP_CELL : $UNIT_BUFFER}]
  set unit_taps {}
  set number 0
  foreach group $groups point $tap_points {
    set tap [clock_cell clock_tap_${label}_$number $tap_cell $point [lmap index $group {lindex $loads $index}]]
    lappend unit_taps $tap
    lappend taps $tap
    incr number
  }
  $unit setLocation [dbu [lindex $gate_point 0]] [dbu [lindex $gate_point 1]]
  $unit setPlacementStatus PLACED
  set number 0
  foreach group $sub_groups {
    set group_points [lmap index $group {lindex $tap_points $index}]
    set load [wire_load [concat [list $gate_point] $group_points] $tap_cell [llength $group]]
    set cell [expr {$form eq "inverters" ? [inverter_for $load] : $UNIT_BUFFER}]
    set driver [clock_cell clock_sub_${label}_$number $cell $gate_point \
      [lmap index $group {input_iterm [lindex $unit_taps $index]}]]
    plan_row $driver $load
    incr number
  }
  puts [format "unit %s: %d sinks in %d groups of span %.0f um, gate at %.1f %.1f, %d unit drivers, clock %s" \
    $label [llength $loads] [llength $groups] $unit_span {*}$gate_point $number $form]
}
foreach tap $taps {
  plan_row $tap [load_cap [lmap iterm [[[output_iterm $tap] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
}

# Group the gates under branch inverters, as few as keep each branch's load within the largest inverter's
set unit_inputs [lmap unit $units {input_iterm $unit}]
set unit_points [lmap unit $units {location $unit}]
set branch_test {apply {{points} {
  expr {[tree_length [concat [list [centroid $points]] $points]] * $::TRUNK_WIRE_CAP + [llength $points] * 0.004 <= $::BRANCH_MAX_LOAD}
}}}
set branches [fewest_groups $unit_points $branch_test]
puts "[llength $units] unit taps under [llength $branches] branch inverters"

# Drive each branch from the pin by its own chain: a head inverter beside the root, then equal steps along the south rows
# and north. Root, head, steps and branch make an even number of inversions, so the gates see the true clock.
if {($TRUNK_STEPS + 3) % 2} {
  puts "ERROR: TRUNK_STEPS $TRUNK_STEPS gives an odd number of inversions from the pin to the gates"
  exit 1
}
set port_box [[lindex [[$block findBTerm $CORE_CLOCK] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_point [free_point [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [expr {[microns [$core yMin]] + 5.0}]]]
set heads {}
set number 0
foreach branch $branches {
  set loads [lmap index $branch {lindex $unit_inputs $index}]
  set points [lmap index $branch {lindex $unit_points $index}]
  set branch_point [free_point [centroid $points]]
  set load [expr {[tree_length [concat [list $branch_point] $points]] * $TRUNK_WIRE_CAP + [load_cap $loads]}]
  set next [clock_cell clock_branch_$number [inverter_for $load] $branch_point $loads]
  plan_row $next $load
  set next_point $branch_point

  # Place the steps and the head, last first
  lassign $root_point x0 y0
  lassign $branch_point x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  for {set level $TRUNK_STEPS} {$level >= 0} {incr level -1} {
    set step [expr {$length * $level / ($TRUNK_STEPS + 1)}]
    if {$step <= $across} {
      set point [list [expr {$x0 + ($x1 > $x0 ? $step : -$step)}] $y0]
    } else {
      set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($step - $across)}]]
    }
    set point [free_point $point]
    set load [expr {[distance $point $next_point] * $TRUNK_WIRE_CAP + [input_cap [[$next getMaster] getName]]}]
    set kind [expr {$level == 0 ? "head" : "step"}]
    set next [clock_cell clock_${kind}_${number}_$level [inverter_for $load] $point [list [input_iterm $next]]]
    plan_row $next $load
    set next_point $point
  }
  lappend heads $next
  incr number
}

# Drive the heads from one root inverter at the pin, so that the port's driver sees one input
set head_inputs [lmap head $heads {input_iterm $head}]
set load [expr {[load_cap $head_inputs] + 20.0 * [llength $heads] * $TRUNK_WIRE_CAP}]
set root [clock_cell clock_root [inverter_for $load] $root_point $head_inputs]
plan_row $root $load
close $plan

# Check that every sink sees the true clock
set odd [odd_sinks $clock_net]
if {[llength $odd] > 0} {
  puts "ERROR: [llength $odd] core_clk sinks see an inverted clock, such as [lindex $odd 0]"
  exit 1
}
global_connect
set_dont_touch [concat $clock_cells $gates]
legalise
puts "[llength $clock_cells] designed clock cells placed"

# Build the leaf trees below the taps, and the small fe_clk tree
set leaf_nets [lmap tap $taps {[[output_iterm $tap] getNet] getName}]
lappend leaf_nets [[[$block findBTerm $FE_CLOCK] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -apply_ndr none {*}$tool_cts_options

# Follow each clock from its port through buffers, inverters and gates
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
      if {([clock_tree_master $master_name] && $pin eq "A") ||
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

# Time with the built tree, whose latency sets the port budgets.
# The constraints find the registers' mean clock arrival when they are read, so they are read with the tree's wires loaded.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
clock_wire_rc
estimate_parasitics -placement

# Report the trees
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
set by_tap [report_clock_stages $RESULTS_DIR/reports/clock_stages_cts.txt]

# Bring each tap whose sinks see the edge early up towards the latest, with delay buffers ahead of it.
# Each further round measures again and adds buffers where the last fell short.
proc tap_means {by_tap} {
  set means [dict create]
  dict for {tap entries} $by_tap {
    if {[string match clock_tap_* $tap]} {
      set arrivals [lmap entry $entries {lindex $entry 0}]
      dict set means $tap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  return $means
}
set means [tap_means $by_tap]
set target [tcl::mathfunc::max {*}[dict values $means]]
set pads {}
foreach round {1 2 3 4} {
  set added 0
  dict for {tap mean} $means {
    set count [expr {int(round(($target - $mean) / $PAD_STEP))}]
    if {$count <= 0} {
      continue
    }
    set inst [$block findInst $tap]
    # Start ahead of the buffers of earlier rounds
    while {[string match clock_pad_* [[driver_of [[input_iterm $inst] getNet]] getName]]} {
      set inst [driver_of [[input_iterm $inst] getNet]]
    }
    unset_dont_touch $inst
    for {set number 0} {$number < $count} {incr number} {
      set pad [clock_cell clock_pad_${tap}_${round}_$number $PAD_CELL [location $inst] [list [input_iterm $inst]]]
      lappend pads $pad
      set_dont_touch $inst
      set inst $pad
      incr added
    }
  }
  puts [format "round %d: %d delay buffers ahead of the early taps, towards a mean of %.3f ns" $round $added $target]
  if {$added == 0} {
    break
  }
  global_connect
  set_dont_touch $pads
  legalise
  estimate_parasitics -placement
  set means [tap_means [report_clock_stages $RESULTS_DIR/reports/clock_stages_padded_$round.txt]]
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

# Mark every clock net as one. The gates' output nets come from the netlist as signal nets, and repair had put a
# data buffer after a gate to meet its slew margin, which added 0.3 ns to the unit.
foreach net [clock_network] {
  $net setSigType CLOCK
}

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
