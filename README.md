# ERU: event reconstruction unit

The ERU is the Compton event reconstructor of a CZT gamma camera's module controller. It takes hit packets from the front-end aggregator on `fe_clk` (62.5 MHz), groups each event's pixels into up to four interactions, corrects depth and energy from per-pixel tables, finds the most likely scatter sequence with four vertex-check lanes, and sends list-mode cone records to the head-link block on `core_clk` (104 MHz). It is one flat block on sky130hd with 14 sky130 SRAM macros, built for a 15-year long-life grade.

![Routed layout](runs/eru-layout.png)

**Status: not signed off.** The sign-off command passes on the routed full-size design, run eco-margin: its whole run ends in SIGNOFF PASS, with 29 checks passing in both modes at every corner, DRC, LVS, IR drop and the mutant bars included. The design is signed off only when one `make signoff` run gives SIGNOFF PASS and every target script of the project passes too, and on eco-margin the trunk report and the clock skew script fail. The RTL is frozen at commit `14ff2c9`, and a later RTL change needs a reason from a report, a review or a failing test. The outline is fixed at 3105.4 x 2218.7 um (6.890 mm2, aspect 1.400), as derived in the [floorplan](doc/floorplan.rst). Open: the project's own clock skew target misses by 27 ps at the slow corner, the clock trunks keep their wide rule on met4 only (44.7% of trunk wire against 100%), the unit clock gates stand beside their units rather than at the clock root, and the hand-off timing models' late clock-to-output arcs are up to 1.4% short of the timer, which the chip covers with a late derate of 1.015 on the block. `signoff/pending` gives each with its figure and reason.

The figures below come from run eco-margin, the layout of the flow at commit `6b8f140`, and from the whole sign-off run on it (`build/signoff/whole2`). The runs are recorded in [runs/](runs/README.rst); `runs/route-signoff.rst` summarises the runs that closed the layout and both whole sign-off runs, and `runs/whole-signoff.txt` is the excerpt of the last one. `make` in `build/eru` builds the same flow at 8 threads: the CI rehearsal from a clean clone of commit `ed804c1`, with an empty home folder, rebuilt it and passed, and its layout sign-off checks read the same setup slack (+0.0077 ns) as the whole run.

## Targets

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Cells at L = 4 | about 88,000 | 86,422 (L = 2: 58,584, 3: 73,080, 5: 100,854) | `make synth`, `make lanes` on the RTL frozen at commit 14ff2c9 | met, L = 4 |
| Throughput, cycles per event x lanes | 48 | 12 x 4 = 48 | bench run `test=workload` in the whole sign-off on eco-margin | met |
| Two-interaction latency | 30 cycles | 22 | `tests/latency/run.sh` in `make targets` on eco-margin (commit 6b8f140) | met |
| Setup, aged ss, func and shift | 0 ns | +0.008 ns func, +0.881 ns shift (slow corner) | whole sign-off on eco-margin | met |
| Hold, every corner and mode | 0 ns | +0.134 ns (fast corner, both modes) | whole sign-off on eco-margin | met |
| Data transition | 0.75 ns | no pin over | whole sign-off on eco-margin | met |
| Clock-pin slew at typical (sign-off) | 150 ps | 111 ps | whole sign-off on eco-margin | met |
| Clock-pin slew, every tree pin, every corner and mode | 0.40 ns | 0.194 ns | `make clock-targets` on eco-margin | met |
| core_clk skew over every sink | 0.6 ns | 0.627 ns at the slow corner, 0.211 ns at the fast one | `make clock-targets` on eco-margin | open, 27 ps over |
| core_clk insertion delay | 4.5 ns | 3.27 ns | `make clock-targets` on eco-margin | met |
| Trunk wire on met4/met5 at double width and spacing | 100% | 44.7% (the router takes the horizontal runs on met3) | `make trunk-report` on eco-margin | open |
| Unit clock gates at the clock root, trunk buffer after each | at the root | beside their units, trunk buffer after each | run cts-root-gates (enable missed setup by 3 ns with the gates at the root) | open |
| Idle power ratio | 15% | 10.0% (8.94 of 89.40 mW) | `make idle-ratio` on eco-margin (final netlist, extracted wires) | met |
| Static IR drop | 3% | 0.21% (3.8 mV) | whole sign-off on eco-margin | met |
| Outline | 7 mm2, 1.4:1 | 6.890 mm2, 3105.4 x 2218.7 um, 1.400 | floorplan check on eco-margin | met |
| Open-region utilisation | 55% | 55.2% placed | floorplan check on eco-margin | met |
| DRC, LVS, router violations | clean | DRC 0, LVS clean, router 0 | whole sign-off on eco-margin | met |
| Equivalence of the routed netlist to the RTL | proved | proved, scan held off | `make equiv-final` on eco-margin | met |
| Coverage | 90% lines and branches | 99.57% lines, 98.43% branches | whole sign-off on eco-margin; the same in run mut-gates (commit ff40f76) | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 (86.7%), 19 of 20 control (95%) | whole sign-off on eco-margin; the same in run mut-gates (commit ff40f76) | met |
| Unit clock gates closed when idle and open in a core reset, staging port 0 written once per entry | specification, Clock gating and Staging | every run passes, 10 gates and 5 staging macros checked in each | `make gate-check` (commit ff40f76) | met |
| Scan shift through every chain | all chains | 16 of 16, 96 of 96 bits each | `make scan-check` on the final netlist of eco-margin | met |
| `scan_out` after reset, functional mode | defined | never unknown in 1,496 core_clk edges | `make scan-check` on the final netlist of eco-margin | met |

Five mutants survive the sign-off's mutant check in run mut-gates, four of the draw over all modules and one of the control draw, as in the whole sign-off on eco-margin: the clock-gate enable of the formatter stuck at 1, that of staging stuck at 1 (once in each draw), the scorer gate's reset register without its reset, and a staging port-0 select stuck on, which only writes the next free row. None of them changes a port in any cycle of any bench run (traced run by run on the mutated netlist of whole2), so no test at the ports can catch them. A test that looks inside can, but the sign-off bench may not reach inside the design: its design check fails on a bind into the clock gate cell (run x-bind). They stay survivors of the sign-off check for that reason.

`make gate-check` (`tests/gates/run.sh`) answers them outside the sign-off. It builds the testbench on the RTL with `tests/gates/eru_gate_checks.sv`, which binds the rules of the specification's Clock gating and Staging sections to every unit clock gate and staging macro, and runs every bench test of `design.json`. With the mutated netlist of whole2 in place of the RTL it failed all 11 runs with any one of the five survivors, or with the splitter gate's reset term removed (mutant 94, which the reset test also catches in whole2 and which survived in earlier runs), and passed all 11 with none. The sign-off's own bench, coverage, mutant and netlist runs carry none of these checks, and each of their runs prints that it checked nothing inside the design.

The testbench, the latency bench and the reset X bench take their packet source, record checks and verdict from `tb/eru_bench_pkg.sv`, and the layout stages and the floorplan check take their geometry procedures from `flow/geometry.tcl`. A scan of the tree for runs of six or more repeated lines still finds 77 pairs, and one more added with the frozen RTL: the register that holds a unit's clock gate open after reset (`eru_gate_reset`) has the shape of the unit reset register (`eru_reset_stage`) with the opposite polarity and no test bypass. Folding one into the other would be an RTL change after freeze with no functional reason, so it is left as it stands. Sixty-three of them lie within the RTL (the two SRAM wrappers, and register, enable and handshake blocks of the units), which is left as it stands. Outside the RTL it pairs:

- the port declarations of the latency and X benches, because every bench declares the ports itself and keeps the design at its top as `dut` with its own start values on the resets and `out_ready`
- declarations of bench state in the testbench and the other two benches, the clock-domain checks of the X bench, and the reference model's result fields against signal declarations in the corrector and the parser, which are alike in shape only
- the depth and gain branches of the reference model's cut-write bookkeeping, which fill two separate tables
- the opening lines of the layout stage scripts and two Makefile rules
- two walks over a cell's nets in `flow/load.tcl`, which set the placement regions and the channel moves
- the pass and fail procedures of the floorplan check against those of the target scripts, which end with other exit codes
- the scan shift bench against itself and against the X bench's opening lines

Known weaknesses: the hand-off timing models take the grade's cell derates from derated library copies, because the layout tool leaves derates out of their clock-to-output arcs, and they still leave out the net derate and the crossing bounds (run views-graded, see the [integration notes](doc/integration.rst)). The views' timer puts core_clk's registers 4.565 to 6.144 ns after the clock port at the slow corner on run eco-margin, well above the clock target script's insertion delay of 3.27 ns, because that script's session never reads its extraction back and so times the tree without wires (a probe read 3.081 ns at one register without the SPEF and 5.530 ns with it). Its clock figures are therefore not yet trusted. The flow's timing of the memories' read paths and sign-off's differ by up to 0.15 ns, which the routed repair's 0.15 ns margin covers; layout results vary by a few tenths of a nanosecond from small changes upstream, so a change to the flow is judged by a sign-off run, not by the flow's own report.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-test, bench, coverage and mutants, latency bench, clock gate and staging write checks, reset X bench, synthesis, equivalence, the flow through routing and ECO, early and layout sign-off checks, floorplan and scan checks, equivalence of the routed netlist |
| `make` | Everything from the committed files: grade, synthesis, layout to GDS, hand-off views, the whole sign-off and the project's target scripts |
| `make synth`, `make place`, `make route` | One stage and the stages before it; a stage reruns only when the content of its inputs changes |
| `make views` | The abstract, netlist, timing models, parasitics and stand-alone SDCs of the final layout, and their checks against it |
| `make signoff` | The sign-off command on the final layout, then the project's own target scripts; it fails where a target script misses |

Results go to `build/`, which may be a link to a cache folder. `build/eru/` holds each stage's database and DEF. `make RESULTS=build/NAME` builds into another folder, and `signoff run signoff/eru.toml -D results=NAME` judges it. Layout stages repeat exactly only at a fixed `THREADS` (8 by default); another count runs them again.

## Tools

The project needs the installed sign-off command `signoff` (its configuration is `signoff/eru.toml`, which includes the specification's limits in `signoff/eru.limits.toml`), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures, the GDS merge and the target scripts, OpenROAD's `sta` for the check of the hand-off SDCs, Verilator, and Python 3 for the reference model. The sky130A kit is read from `$PDK_ROOT`.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline, resets, modes
- [Interface](doc/interface.rst): ports, formats, registers, order and outcome
- [Floorplan](doc/floorplan.rst) and [constraints](doc/constraints.rst)
- [Integration notes](doc/integration.rst) and the [design review](doc/design_review.rst)
- [Runs](runs/README.rst): every run that decided something
