# ERU scan shift mode

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fe_clk -period 50.0 [get_ports fe_clk]

# Mode
# Open the clock gates and bypass the reset synchronisers. The scan enable stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/eru_common.sdc

# Scan ports
set_input_delay {*}$core_side -min 0.5 $core_scan_in
set_input_delay {*}$core_side -max 20.0 $core_scan_in
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_output_delay {*}$core_side -max 20.0 $core_scan_out
set_input_delay {*}$fe_side -min 0.5 $fe_scan_in
set_input_delay {*}$fe_side -max 20.0 $fe_scan_in
set_output_delay {*}$fe_side -min 0.0 $fe_scan_out
set_output_delay {*}$fe_side -max 20.0 $fe_scan_out

# Scan enable
# Time the enable to both clocks, because it reaches the flops of both domains.
set_input_delay {*}$core_side -min 0.5 [get_ports scan_en]
set_input_delay {*}$core_side -max 20.0 [get_ports scan_en]
set_input_delay {*}$fe_side -min 0.5 -add_delay [get_ports scan_en]
set_input_delay {*}$fe_side -max 20.0 -add_delay [get_ports scan_en]

# Time the scan enable against the capturing domain's own clock only.
# A launch on one clock and a capture on the other appears only because the port carries both clocks' delays.
set_false_path -from [get_clocks fe_clk] -through [get_nets scan_en] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_nets scan_en] -to [get_clocks fe_clk]
