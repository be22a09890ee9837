# ERU clock trees

source [file join [file dirname [info script]] load.tcl]

read_stage_corners place
read_constraints
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set block [ord::get_db_block]

# Find the unit clock gates, which stay beside their units.
# Gathered at the root, they would give every enable a path across the die against a clock that is 3 ns earlier.
set gates {}
foreach inst [$block getInsts] {
  if {[string match $CLOCK_GATE_MASTER [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
puts "[llength $gates] unit clock gates"

# Put a trunk buffer after each gate, because the gate alone cannot drive a trunk at the slew limit
set trunk_buffers {}
foreach gate $gates {
  regsub -all {[^A-Za-z0-9]+} [string map {.u_gate {}} [$gate getName]] _ unit
  set gated_net [[$gate findITerm GCLK] getNet]
  set box [$gate getBBox]
  set buffer [insert_buffer -net [$gated_net getName] -buffer_cell $TRUNK_BUFFER \
    -location [list [microns [$box xMax]] [microns [$box yMin]]] -buffer_name trunk_$unit -net_name trunk_$unit]
  lappend trunk_buffers $buffer
}
set_dont_touch $trunk_buffers
legalise

# Build the trees at the slow corner
clock_tree_synthesis -apply_ndr none {*}$tool_cts_options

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
report_checks -path_delay max -group_path_count 5 > $RESULTS_DIR/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $RESULTS_DIR/reports/cts_hold.rpt
puts "tree WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns,\
  hold WNS [format %.3f [sta::worst_slack -min]] ns"
report_design_area
