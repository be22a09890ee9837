# ERU placement

source [file join [file dirname [info script]] load.tcl]

read_stage pdn
read_constraints
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# Fence the corrector between the gain banks and the table array, or in the split arrangement between the two
# columns of gain banks.
# The bank muxes otherwise settle at the middle of the banks and pull all read data through the control channels.
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[is_macro $inst] && [[$inst getMaster] getName] eq $GAIN_MASTER} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
set strip_left 0
set strip_right [$core xMax]
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set gain [expr {[[$inst getMaster] getName] eq $GAIN_MASTER}]
  if {$MEMORY_ARRANGEMENT eq "split"} {
    if {$gain && [[$inst getBBox] xMin] == $west_edge} {
      set strip_left [expr {max($strip_left, [[$inst getBBox] xMax])}]
    } elseif {$gain} {
      set strip_right [expr {min($strip_right, [[$inst getBBox] xMin])}]
    }
  } elseif {$gain} {
    set strip_left [expr {max($strip_left, [[$inst getBBox] xMax])}]
  } else {
    set strip_right [expr {min($strip_right, [[$inst getBBox] xMin])}]
  }
}
set strip [odb::dbRegion_create $block corrector_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip $strip_left [$core yMin] $strip_right [$core yMax]
set strip_group [odb::dbGroup_create $strip corrector_strip]
array set unit [unit_labels [list strip $STRIP_UNITS padded $PAD_UNITS other [concat $WEST_UNITS $MIDDLE_UNITS $EAST_UNITS]]]
set fenced 0
foreach inst [array names unit] {
  if {$unit($inst) eq "strip" && ![string match $CLOCK_GATE_MASTER [[$inst getMaster] getName]]} {
    $strip_group addInst $inst
    incr fenced
  }
}
puts [format "corrector strip %.1f to %.1f um: %d cells" [microns $strip_left] [microns $strip_right] $fenced]

# Pad the band's and the strip's cells, which crowd where the band meets the strip,
# because the band has no room to spread and repair grows its cells by about a third
set padded {}
foreach inst [array names unit] {
  if {$unit($inst) ne "other" && ![$inst isFixed]} {
    lappend padded [$inst getName]
  }
}
if {$PAD_SITES > 0} {
  set_placement_padding -instances [get_cells $padded] -left $PAD_SITES -right $PAD_SITES
}
puts "padded [llength $padded] cells by $PAD_SITES sites"

# Place globally for timing at the slow corner
set routability [expr {$PLACE_ROUTABILITY ? {-routability_driven} : {}}]
global_placement -timing_driven {*}$routability -density $PLACE_DENSITY -skip_io
save_stage global_place

# Lift the fence, whose work is done once the cells are placed.
# Left in place, it kept repair and clock buffers out of the strip, and they stacked up at its edges.
puts "lifted the corrector fence from [lift_fences] cells"

# Stitch the chains on the first placement
source [file join [file dirname [info script]] scan_stitch.tcl]
save_stage scan_stitch

# Buffer the ports, so that every port meets a buffer before any logic
buffer_ports

# Build balanced buffer trees on the nets with thousands of loads.
# Repair alone strings buffers along such a net in chains of forty, which took the resets 10 ns across the die.
source [file join [file dirname [info script]] fanout_trees.tcl]
build_fanout_trees $FANOUT_THRESHOLD $FANOUT_LEAF_BUFFER $FANOUT_BUFFER $FANOUT_SIZE $FANOUT_BRANCHES

# Repair slew, capacitance and fanout, then legalise
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalise

# Clear logic out of the channels, towards the cells it connects to
proc clear_channels {} {
  for {set round 1} {$round <= 8} {incr round} {
    set moved [evict_from_channels [expr {6.0 * $round}] [expr {$round <= 3}]]
    puts "channel round $round: moved $moved cells out"
    if {$moved == 0} {
      return
    }
    legalise
  }
}
clear_channels

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN
legalise
clear_channels

# Repair again by sizing and buffering in place, which puts no new logic in a channel
estimate_parasitics -placement
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN -skip_pin_swap -skip_gate_cloning {*}$tool_repair_in_place
legalise
clear_channels
optimize_mirroring
check_placement -verbose
save_stage place

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $RESULTS_DIR/reports
report_checks -path_delay max -group_path_count 5 > $RESULTS_DIR/reports/place_setup.rpt
puts "placed WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
report_design_area

# Report the open logic region
lassign [open_region_utilisation] cell_area open_area utilisation channel_cells
puts [format "open logic region: %.0f um2 of cells over %.0f um2, utilisation %.1f%%, %d cells in channels" \
  $cell_area $open_area [expr {100 * $utilisation}] $channel_cells]

# Probe congestion with a global route
foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $RESULTS_DIR/reports/place_congestion.rpt \
  -verbose
