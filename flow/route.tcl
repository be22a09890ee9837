# ERU routing

source [file join [file dirname [info script]] load.tcl]

read_stage_corners cts
set ::clock_tree_built 1
read_constraints
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set block [ord::get_db_block]
file mkdir $RESULTS_DIR/reports

# Give the memories' inputs a gate area, since their LEF has none and antenna repair would pass them over
set antenna_pins 0
foreach master [concat [[ord::get_db] findMaster $GAIN_MASTER] [[ord::get_db] findMaster $SMALL_MASTER]] {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set model [$mterm getDefaultAntennaModel]
    if {$model eq "NULL"} {
      set model [$mterm createDefaultAntennaModel]
    }
    $model addGateAreaEntry $SRAM_GATE_AREA
    incr antenna_pins
  }
}
puts "gave $antenna_pins memory input pins a gate area of $SRAM_GATE_AREA um2"

# Below the clock layers the trunk rule takes each layer's own width and spacing, for the way down to the cell
# pins. With double spacing there too, the router drew 2.24 mm of trunk wire on met4 and met5 at their own width
# outside pin access on run slew-repair's routed design, against 0.99 mm with the lower layers' own rules
# (runs/trunk-widening.rst). The tree stage keeps the rule on every layer, under which its estimates and repair
# were made: given there, the lower layers' rule changed that repair and the clock targets missed (run tree-rule).
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  puts "ERROR: the tree stage left no clock_trunk rule"
  exit 1
}
set lowest_clock_level [[[ord::get_db_tech] findLayer [lindex [split $CLOCK_LAYERS -] 0]] getRoutingLevel]
foreach layer_rule [$trunk_rule getLayerRules] {
  set layer [$layer_rule getLayer]
  if {[$layer getRoutingLevel] < $lowest_clock_level} {
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}

# Hold the trunks to met4 and met5 and take their wide rule off for global routing, because the global router
# keeps a net with a non-default rule off met5 and outside the clock layers. The detailed router draws them wide.
set trunk_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunk_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
set trunk_names {}
foreach {net rule} $trunk_rules {
  lappend trunk_names [$net getName]
}
if {[info commands tool_route_on_layers] eq ""} {
  puts "ERROR: the layout tool's hooks give no way to hold nets to layers"
  exit 1
}
tool_route_on_layers [get_nets $trunk_names] $CLOCK_LAYERS
puts "[llength $trunk_names] trunk nets held to $CLOCK_LAYERS and routed globally without their wide rule"
hold_signal_layers $trunk_names

# Route globally
foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $RESULTS_DIR/reports/route_congestion.rpt

# Repair on global-route parasitics at both corners, with the constraints read again on them for the port budgets.
# The slew and capacitance margins stand for the wire that detailed routing and sign-off extraction add.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN -skip_pin_swap {*}$tool_repair_in_place
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$tool_repair_in_place

# Move taps by a delay buffer where setup paths between them miss
source [file join [file dirname [info script]] clock_skew.tcl]
clock_skew_step
global_connect
repair_timing -hold -hold_margin $HOLD_MARGIN {*}$tool_repair_in_place
detailed_placement

# Draw the trunk after the clock skew step and before the signals' second global route, and hold the cells that
# its stacks stand on. The first global route and the repair on it priced the trunk by its routes there.
if {$TRUNK_DRAWN} {
  source [file join [file dirname [info script]] trunk_draw.tcl]
  draw_trunk_grid $RESULTS_DIR/reports
  draw_lock
}
global_route -congestion_report_file $RESULTS_DIR/reports/route_congestion.rpt
estimate_parasitics -global_routing
puts "global route WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns,\
  hold WNS [format %.3f [sta::worst_slack -min]] ns"

# Repair antennas with margin, because later rerouting lengthens some wires
repair_antennas $DIODE_CELL -iterations 5 -ratio_margin $ANTENNA_MARGIN

# Take the diodes off the drawn nets again, since the router cannot reach them from fixed wire
if {$TRUNK_DRAWN} {
  draw_drop_diodes
}
check_antennas -report_file $RESULTS_DIR/reports/route_antenna_global.rpt

# Route in detail, with the trunks on met4 and met5 and their wide rule back on, and leave antenna violations to the
# diodes below
# A trunk net that the clock skew step took away with its delay buffer is passed over
foreach name $trunk_names {net rule} $trunk_rules {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    $net setNonDefaultRule $rule
  }
}
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -skip_antennas \
  -output_drc $RESULTS_DIR/reports/route_drc.rpt -verbose 1
check_antennas -report_file $RESULTS_DIR/reports/route_antenna.rpt

# Give the drawn trunk back to its nets as routed wiring, without the diodes that the router's antenna repair put on it
if {$TRUNK_DRAWN} {
  draw_drop_diodes
  if {[draw_check $RESULTS_DIR/reports/trunk_drawn.txt "after routing"] > 0} {
    puts "ERROR: routing changed the drawn trunk"
    exit 1
  }
  draw_to_wire $RESULTS_DIR/reports/trunk_drawn.txt
}

# Cure the antenna violations and keep the signal nets off met5
route_on_signal_layers route_signal

# Fill the rows
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
save_stage route
