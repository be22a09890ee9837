# ERU limits from the specification

kind = "block"
kit = "sky130hd"

# Ceiling: twice the 88,000-cell estimate
cells = 176000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.75
max_delay_ns = 9.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.62
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Input stream on fe_clk
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.5, 7.2]
output_ns = [0.0, 7.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Output stream on core_clk, head-link across the die
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.5, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.5, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Drivers and loads of every other port, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Macro power for IR drop
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Throughput: one four-interaction event every 48/L cycles
[[goal]]
figure = "lane_cycles_per_event"
value = "bench_cycles_per_event * bench_lanes"
max = 48.0

# Outline fixed at RTL freeze: 3105.44 x 2218.72 um (6,890,101.84 um2), 55% of the open logic region
[[goal]]
figure = "die_area_um2"
max = 6890102.0
