# ERU sign-off configuration
include = "signoff/eru.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/eru/synth.v"
def = "build/eru/final.def"
gds = "build/eru/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/eru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eru_shift.sdc"]

# Memories, with the gate area of their inputs added to their LEF by flow/sram_lef.py
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/eru/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/eru/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The memories' Liberty asks for 0.04 ns on address and mask pins, which no cell of the kit drives.
# The SDC's 0.75 ns data limit holds these pins instead.
[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the memory view limits these pins to 0.04 ns, which no driver in the kit meets"

# Scan is stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Power from the sustained workload
[power]
workload = "test=workload"
mode = "func"

# Stream ports in shift mode
# The stream ports keep their functional budgets in shift mode, where both clocks run at 50 ns.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.5, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.5, 4.8]
output_ns = [0.0, 4.8]

# Scan ports in functional mode
# The functional constraints time the stitched chains' ports with the output stream's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.5, 4.8]
output_ns = [0.0, 4.8]
