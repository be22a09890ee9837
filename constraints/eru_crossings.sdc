# ERU clock crossings

# The clocks are asynchronous. Every crossing is held to 9.0 ns from launch to capture, without clock latency,
# so that it settles within one core cycle, and has no hold check, because the edges have no fixed relation.
set fifo u_ingress.u_fifo

# Gray write pointer into the core side
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_pins "$fifo.g_pointer_sync*.u_write_gray_sync.stage\[0\]*/D"]
set_false_path -hold -from [get_clocks fe_clk] -to [get_pins "$fifo.g_pointer_sync*.u_write_gray_sync.stage\[0\]*/D"]

# Gray read pointer into the fe side
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins "$fifo.g_pointer_sync*.u_read_gray_sync.stage\[0\]*/D"]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins "$fifo.g_pointer_sync*.u_read_gray_sync.stage\[0\]*/D"]

# Flush handshake, one open flag each way
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_pins "$fifo.u_write_open_sync.stage\[0\]*/D"]
set_false_path -hold -from [get_clocks fe_clk] -to [get_pins "$fifo.u_write_open_sync.stage\[0\]*/D"]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins "$fifo.u_read_open_sync.stage\[0\]*/D"]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins "$fifo.u_read_open_sync.stage\[0\]*/D"]

# FIFO words, read by the core only after the write pointer has passed its three synchroniser stages
set_max_delay 9.0 -ignore_clock_latency -from [get_cells "$fifo.memory*"] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells "$fifo.memory*"] -to [get_clocks core_clk]
