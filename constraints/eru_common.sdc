# ERU constraints shared by the modes

# Clock uncertainty
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Port drivers and loads, clocks included
# The timing views are written without the drivers, which would otherwise be counted into every arc.
if {![info exists ::eru_timing_view]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Grade derates and transition limits
source build/grade/grade.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set fe_side [at_mean_arrival fe_clk]

# Input stream on fe_clk
set_input_delay {*}$fe_side -min 0.5 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$fe_side -max 7.2 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$fe_side -min 0.0 [get_ports in_ready]
set_output_delay {*}$fe_side -max 7.2 [get_ports in_ready]

# Output stream on core_clk
set_output_delay {*}$core_side -min 0.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_side -max 4.8 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core_side -min 0.5 [get_ports out_ready]
set_input_delay {*}$core_side -max 4.8 [get_ports out_ready]

# Scan chain ports by clock
# Chains 0 to 14 are on core_clk and chain 15 on fe_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fe_scan_in [get_ports {scan_in[15]}]
set fe_scan_out [get_ports {scan_out[15]}]

# Asynchronous resets
# Bound each reset input to 9.0 ns without a hold check, because it asserts at any time.
# The zero input delay only gives the port its domain's clock, since the bound replaces the clock relation.
# It counts from the clock's edge, not from the registers' mean arrival, so that the bound is the path's own delay.
# Release is timed inside each domain after its reset synchroniser.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock fe_clk 0.0 [get_ports fe_rst_n]
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n}]

source constraints/eru_crossings.sdc
