# ERU layout constraints
# The layout repairs against one set of constraints. It takes the functional clocks and leaves the test controls free,
# so that the repairs also cover the paths that only the scan shift mode has: the reset synchronisers' test bypass,
# the scan enable, and the scan data between flops, whose hold is judged at the functional clock edges too.
# Sign-off times each mode from its own file, with the controls held by case analysis there.

# Clocks
create_clock -name core_clk -period 9.62 [get_ports core_clk]
create_clock -name fe_clk -period 16.0 [get_ports fe_clk]

source constraints/eru_common.sdc

# Scan ports, with the output stream's budget as in the functional mode
set_input_delay {*}$core_side -min 0.5 $core_scan_in
set_input_delay {*}$core_side -max 4.8 $core_scan_in
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_output_delay {*}$core_side -max 4.8 $core_scan_out
set_input_delay {*}$fe_side -min 0.5 $fe_scan_in
set_input_delay {*}$fe_side -max 4.8 $fe_scan_in
set_output_delay {*}$fe_side -min 0.0 $fe_scan_out
set_output_delay {*}$fe_side -max 4.8 $fe_scan_out

# Scan enable
# It reaches the flops of both domains. Its hold side is that of the shift mode. The shift mode gives it 30 ns
# of its 50 ns cycle, which the functional clock cannot express, so the layout keeps it within 2.0 ns of the edge.
set_input_delay {*}$core_side -min 0.5 [get_ports scan_en]
set_input_delay {*}$core_side -max 2.0 [get_ports scan_en]
set_input_delay {*}$fe_side -min 0.5 -add_delay [get_ports scan_en]
set_input_delay {*}$fe_side -max 2.0 -add_delay [get_ports scan_en]

# Time the scan enable against the capturing domain's own clock only.
# A launch on one clock and a capture on the other appears only because the port carries both clocks' delays.
set_false_path -from [get_clocks fe_clk] -through [get_nets scan_en] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_nets scan_en] -to [get_clocks fe_clk]

# Test mode
# The test mode input gets no delay, so that its paths stay untimed: it is static through a whole test,
# and each sign-off mode holds it by case analysis. The reset ports reach the flops through the synchronisers'
# test bypass all the same, under their own bound.
