# Layout tool options

# Options of laypnr's clock tree builder, which OpenROAD's lacks
set ::tool_cts_options [list -max_skew $::CLOCK_MAX_SKEW -max_slew $::CLOCK_MAX_SLEW -no_inverters]

# Keep cells in place while repairing behind the clock tree.
# Without these, laypnr moves registers along late paths and re-places a crowded die,
# which left a register 560 um from its leaf buffer.
set ::tool_repair_in_place [list -skip_cell_moves -skip_placing_again]

# Repair the routed design on extracted wires, routing each round and undoing rounds that lose.
# Rounds are made for any gain, since the last misses are small and spread over a few paths.
proc tool_repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met5]
}

# Hold nets to a layer range in global and detailed routing, which set_routing_layers gives only to clock nets that
# reach no register, and so not to the trunk nets into the fine clock gates
proc tool_route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
