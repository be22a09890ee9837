# ERU sign-off configuration
include = "signoff/eru.limits.toml"
design = "design.json"
patience = 3

# The layout to judge: build/eru by default, another results folder with -D results=NAME
[vars]
results = "eru"

[files]
synth = "build/$results/synth.v"
def = "build/$results/final.def"
gds = "build/$results/final.gds"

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
lef = "build/$results/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/$results/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_gray", "u_ingress.u_fifo.read_gray"]
reason = "FIFO pointers cross in Gray code through three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_open", "u_ingress.u_fifo.read_open"]
reason = "flush handshake, one level flag each way, two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.memory"]
reason = "FIFO words, read only at a slot that the synchronised write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fe_rst_n"]
to = ["u_core_reset_sync.stage", "u_fe_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two stages in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_sync_reset.stage"]
modes = ["func"]
reason = "the table path's reset samples core_rst_n as data through two stages"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fe_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronisers are bypassed, so the tester drives every reset pin from the port with the clocks stopped"
