# ERU: event reconstruction unit

The ERU is the Compton event reconstructor of a CZT gamma camera's module controller. It takes hit packets from the front-end aggregator on `fe_clk` (62.5 MHz), groups each event's pixels into up to four interactions, corrects depth and energy from per-pixel tables, finds the most likely scatter sequence with four vertex-check lanes, and sends list-mode cone records to the head-link block on `core_clk` (104 MHz). It is one flat block on sky130hd with 14 sky130 SRAM macros, built for a 15-year long-life grade.

![Placed layout](runs/eru-layout.png)

**Status: not signed off.** The full-size design is synthesized, placed, clock-tree built, routed with no router violation, and merged to GDS, but setup misses by 1.71 ns after routing in the sign-off timing check, and the clock, slew and shift-mode targets are open. `signoff/pending` lists every miss with its figure. The RTL is not frozen. The figures below come from the flow of commit `a25145c`, rebuilt from a clean clone at commit `fef1737` by `.ci/run` (which passed), and name the run that made each one; the runs are recorded in [runs/](runs/README.rst), with the sign-off excerpt of the latest layout in `runs/ci-layout-signoff.txt`.

## Targets

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Cells at L = 4 | about 88,000 | 86,556 (L = 2: 59,132, 3: 72,872, 5: 102,484) | synthesis, `make synth` and `make lanes` | met, L = 4 |
| Throughput, cycles per event x lanes | 48 | 12 x 4 = 48 | bench run `test=workload` | met |
| Two-interaction latency | 30 cycles | 22 | latency bench `tests/latency/run.sh` | met |
| Setup, aged ss, func | 0 ns | placed +0.26; routed -1.55 in the flow, -1.71 in sign-off (11 endpoints, reset synchroniser to unit clock-gate enables) | runs place-padded, route-ports; sign-off slack check on the CI flow of commit fef1737 | open |
| Setup and hold, shift | 0 ns | setup -5.37, recovery -6.03, hold -0.70 | sign-off slack check on the CI flow of commit fef1737 | open |
| Hold, ff | 0 ns | +0.13 (flow's own report) | run route-ports | met in the flow, not yet signed off |
| Data transition | 0.75 ns | 550 pins over, worst 1.49 ns | sign-off on run route-final | open |
| Clock-pin slew | 0.40 ns | 0.57 ns after routing | run route-final | open |
| core_clk skew, insertion | 0.6 ns, 4.5 ns | 0.56 ns, 4.49 ns (tree builder, no derate); 4.58 ns late with derates | run route-ports, cts-final | open (not measured by the own script on the routed layout) |
| Trunk wire on met4/met5 at double width | 100% | not measured; the router dropped the rule on 11 trunk nets | run route-ports | open |
| Idle power ratio | 15% | 9.6% (estimate: clock-tree netlist, estimated parasitics) | `scripts/idle_ratio.sh` on run cts-final | estimate |
| Static IR drop | 3% | not run | | open |
| Outline | 7 mm2, 1.4:1 | 6.758 mm2, 3072.3 x 2199.7 um, 1.397 | floorplan check, run route-ports | met |
| Open-region utilisation | 55% | 55% planned, 58.2% after repair | floorplan check | within the check's 4-point tolerance |
| Router violations, antennas | 0 | 0, 0 | run route-ports | met |
| Equivalence of the routed netlist to the RTL | proved | proved (scan held off) | `make equiv-final` on run route-final | met |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 99.6% lines, 98.7% branches, 27 of 30, 19 of 20 | sign-off `coverage,mutants` | met |
| `scan_out` after reset, functional mode | defined | defined at all 1,484 core_clk edges of the reset X check, on every chain | `make scan-check` (reset X check on the stitched netlist) on run scan-tail, the placement of commit 8d63433 | met at placement |
| DRC, LVS | clean | not run | | open |

Four mutants of the draw survive because they change no output: three clock-gate enables stuck at 1 (formatter, staging, splitter) and a staging port-0 select stuck on, which only writes the next free row. No functional test can catch them.

The testbench, the latency bench and the reset X bench take their packet source, record checks and verdict from `tb/eru_bench_pkg.sv`, and the layout stages and the floorplan check take their geometry procedures from `flow/geometry.tcl`. A scan of the tree for runs of six or more repeated lines still finds 77 pairs. Sixty-three of them lie within the RTL (the two SRAM wrappers, and register, enable and handshake blocks of the units), which is left as it stands. Outside the RTL it pairs:

- the port declarations of the latency and X benches, because every bench declares the ports itself and keeps the design at its top as `dut` with its own start values on the resets and `out_ready`
- declarations of bench state in the testbench and the other two benches, the clock-domain checks of the X bench, and the reference model's result fields against signal declarations in the corrector and the parser, which are alike in shape only
- the depth and gain branches of the reference model's cut-write bookkeeping, which fill two separate tables
- the opening lines of the layout stage scripts and two Makefile rules
- two walks over a cell's nets in `flow/load.tcl`, which set the placement regions and the channel moves and were left unchanged so that the placement stays the same
- the pass and fail procedures of the floorplan check against those of the target scripts, which end with other exit codes
- the scan shift bench against itself and against the X bench's opening lines

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-test, bench, coverage and mutants, latency and reset X benches, synthesis, equivalence, the flow through routing and ECO, early and layout sign-off checks, floorplan and scan checks, equivalence of the routed netlist |
| `make` | Everything from the committed files: grade, synthesis, layout to GDS, hand-off views and the whole sign-off |
| `make synth`, `make place`, `make route` | One stage and the stages before it; a stage reruns only when the content of its inputs changes |
| `make signoff` | The sign-off command on the final layout, and the project's own target scripts |

Results go to `build/`, which may be a link to a cache folder. `build/eru/` holds each stage's database and DEF.

## Tools

The project needs the installed sign-off command `signoff` (its configuration is `signoff/eru.toml`, which includes the specification's limits in `signoff/eru.limits.toml`), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator, and Python 3 for the reference model. The sky130A kit is read from `$PDK_ROOT`.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline, resets, modes
- [Interface](doc/interface.rst): ports, formats, registers, order and outcome
- [Floorplan](doc/floorplan.rst) and [constraints](doc/constraints.rst)
- [Integration notes](doc/integration.rst) and the [design review](doc/design_review.rst)
- [Runs](runs/README.rst): every run that decided something
