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
# Time the enable against core_clk alone. In this mode both clocks run at 50 ns from the tester, so the fe_clk
# flops see it across the clocks with the full cycle. A second delay on fe_clk would pair fe_clk's early mean
# arrival with core_clk's later registers, a hold check that the tester's single edge does not have.
set_input_delay {*}$core_side -min 0.5 [get_ports scan_en]
set_input_delay {*}$core_side -max 20.0 [get_ports scan_en]
