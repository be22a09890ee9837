# ERU functional mode

# Clocks
create_clock -name core_clk -period 9.62 [get_ports core_clk]
create_clock -name fe_clk -period 16.0 [get_ports fe_clk]

# Mode
# Hold the test controls off, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/eru_common.sdc

# Scan ports
# Give the scan ports the output stream's budget, so that they are timed once the chains are stitched.
set_input_delay {*}$core_side -min 0.5 $core_scan_in
set_input_delay {*}$core_side -max 4.8 $core_scan_in
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_output_delay {*}$core_side -max 4.8 $core_scan_out
set_input_delay {*}$fe_side -min 0.5 $fe_scan_in
set_input_delay {*}$fe_side -max 4.8 $fe_scan_in
set_output_delay {*}$fe_side -min 0.0 $fe_scan_out
set_output_delay {*}$fe_side -max 4.8 $fe_scan_out
