# ERU: event reconstruction unit

The ERU is the Compton event reconstructor of a CZT gamma camera's module controller. It takes hit packets from the front-end aggregator on `fe_clk` (62.5 MHz), groups each event's pixels into up to four interactions, corrects depth and energy from per-pixel tables, finds the most likely scatter sequence with four vertex-check lanes, and sends list-mode cone records to the head-link block on `core_clk` (104 MHz). It is one flat block on sky130hd with 14 sky130 SRAM macros, built for a 15-year long-life grade.

![Routed layout, cells coloured by unit, memories in grey and the clock trunk in white](runs/eru-layout.png)

**Release 1.0, not signed off.** The layout is run trunk-met5, the flow of commit `666e9cb`, which the flow of this commit is again. With the specification's die-area goal of 6,890,102 um2, which holds the outline fixed at RTL freeze (3105.44 x 2218.72 um), the whole sign-off run on it gives SIGNOFF PASS: 29 checks pass in both modes at every corner, DRC, LVS, IR drop, coverage and the mutant bars included (`runs/whole-signoff.txt`, run whole4 at commit `b04d9b5`). Of the project's own target scripts, the clock targets at the slow corner and the trunk report miss, so the design is not signed off, and `signoff/pending` gives each open item with its figure and cause. The RTL is frozen at commit `14ff2c9`, and a later RTL change needs a reason from a report, a review or a failing test.

Open items:

- core_clk at the aged slow corner: insertion delay 6.05 ns against 4.5 ns, skew 0.92 ns against 0.6 ns, and 75 clock tree pins over the 0.40 ns slew limit (worst 0.60 ns). The typical and fast corners meet all three, and sign-off's own clock and electrical checks pass. A trunk of clock inverters built by design, with taps over groups of each unit's sinks, came closest: 4.49 to 4.59 ns, skew 0.69 to 0.85 ns, routed with sign-off setup and hold met (`runs/clock-tree-inverters.rst`, commits `547b86c` and `0d229c6`). It is not kept, because its leaf nets below the staging unit's far taps break sign-off's clock-pin slew at the typical corner (347 ps against 150, where this tree has 107 ps). The tree builder's settings and four earlier designed trees missed by more ([floorplan, Clock tree plan](doc/floorplan.rst), `runs/clock-tree-plan.rst`). The staging unit's and the corrector's memories lie up to 1.5 mm from the registers that share their gate, so their far groups set the delay that every other branch is brought up to. Placing each unit's memories beside the registers that read them is the next step, and it has not been tried.
- Clock trunk wire on met4/met5 at double width and spacing: 97.72% of the wire outside pin access (96.50% of all trunk wire). The 2.91 mm drawn narrow lies mostly within 50 um of a pin, and routing the trunks ahead of the signal nets did not change it (`runs/trunk-clock.rst`). The inverter trunk reached 98.50%, but it is not kept.
- The hand-off timing models' late clock-to-output arcs are up to 1.3% short of the timer, because the layout tool leaves derates out of them. The chip covers it with a late derate of 1.015 on the block ([integration notes](doc/integration.rst)).

The unit clock gates stand beside their units and not at the clock root, which the plan had asked for. The change was reviewed (rows 20 to 22 of the [design review](doc/design_review.rst)), and the idle ratio holds with the ungated trunk at double width (10.4%).

To rebuild the release, run `make signoff` in a clean checkout of commit `076fa91` (78 minutes on 8 threads). Run release-1.0b did so with an empty home folder, reproduced the final DEF of trunk-met5 and every figure below, and gave SIGNOFF PASS before the target scripts missed as listed (`runs/release.rst`). Of the later commits, `547b86c` and `0d229c6` tried the inverter trunk in the clock tree stage and `039de86` returned the stage to the release's, so the layout flow of this commit is that of `666e9cb`; the others change documents, run records and scripts that build no result of the release (`make clock-budget`, `make clock-wire`). A CI rehearsal of `.ci/run` from a clean clone of commit `3c0d41d` with an empty home folder passed in 22 minutes, with the layout's sign-off setup at +0.109 ns as on trunk-met5. It rebuilds synthesis, the layout, the GDS and the hand-off views into `build/eru`, runs the sign-off command and then the target scripts, and fails where either misses. The runs are recorded in [runs/](runs/README.rst), the last ones in `runs/clock-tree-inverters.rst`, `runs/clock-wire.rst`, `runs/clock-tree-plan.rst`, `runs/trunk-clock.rst` and `runs/release.rst`, and `runs/whole-signoff.txt` is the excerpt of the whole sign-off run.

## Targets

Every figure below is from run trunk-met5, the layout of the flow of commit `666e9cb`: the sign-off figures from its whole sign-off run whole4 (commit `b04d9b5`), the others from `make targets` and `make views` on it, all reproduced by run release-1.0b from a clean checkout of commit `076fa91`. Rows marked open are misses that `signoff/pending` lists with their figures and causes.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Cells at L = 4 | about 88,000 | 86,408 (L = 2: 58,584, 3: 73,080, 5: 100,854) | sign-off size check on trunk-met5; `make lanes` on the RTL frozen at commit 14ff2c9 | met, L = 4 |
| Throughput, cycles per event x lanes | 48 | 12 x 4 = 48 | bench run `test=workload` in the whole sign-off on trunk-met5 | met |
| Two-interaction latency | 30 cycles | 22 | `tests/latency/run.sh` in `make targets` on trunk-met5 | met |
| Setup, aged ss, func and shift | 0 ns | +0.109 ns func, +1.157 ns shift (slow corner) | whole sign-off on trunk-met5 | met |
| Hold, every corner and mode | 0 ns | +0.121 ns (fast corner, both modes) | whole sign-off on trunk-met5 | met |
| Data transition | 0.75 ns | no pin over | whole sign-off on trunk-met5 | met |
| Clock-pin slew at typical (sign-off) | 150 ps | 107 ps | whole sign-off on trunk-met5 | met |
| Clock slew, every tree pin, every corner and mode | 0.40 ns | 0.601 ns at the slow corner (75 pins over), 0.345 ns at the typical one, 0.242 ns at the fast one | `make clock-targets` on trunk-met5 | open |
| core_clk skew over every sink | 0.6 ns | 0.921 ns at the slow corner, 0.416 ns at the typical one, 0.243 ns at the fast one | `make clock-targets` on trunk-met5 | open |
| core_clk insertion delay | 4.5 ns | 6.052 ns at the slow corner (mean 5.600), 2.981 ns at the typical one, 1.914 ns at the fast one | `make clock-targets` on trunk-met5 | open |
| Trunk wire on met4/met5 at double width and spacing | 100% | 97.72% outside pin access, 96.50% of all trunk wire | `make trunk-report` on trunk-met5 | open |
| Idle power ratio | 15% | 10.43% (11.83 of 113.36 mW) | `make idle-ratio` on trunk-met5 (final netlist, extracted wires) | met |
| Static IR drop | 3% | 0.48% (8.7 mV) | whole sign-off on trunk-met5 | met |
| Outline | 7 mm2, 1.4:1 | 6.890 mm2, 3105.44 x 2218.72 um, 1.400 | floorplan check on trunk-met5 | met |
| Die area goal | 6,890,102 um2 | 6,890,101.8 um2 | sign-off goals check on trunk-met5 (whole4) | met |
| Open-region utilisation | 55% | 55.4% placed | floorplan check on trunk-met5 | met |
| DRC, LVS, router violations | clean | DRC 0, LVS clean, router 0 | whole sign-off on trunk-met5 | met |
| Equivalence of the routed netlist to the RTL | proved | proved, scan held off | `make equiv-final` on trunk-met5 | met |
| Coverage | 90% lines and branches | 99.57% lines, 98.43% branches | whole sign-off on trunk-met5 | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 (86.7%), 19 of 20 control (95%) | whole sign-off on trunk-met5 | met |
| Unit clock gates closed when idle and open in a core reset, staging port 0 written once per entry | specification, Clock gating and Staging | every run passes, 10 gates and 5 staging macros checked in each | `make gate-check` (commit ff40f76) | met |
| Scan shift through every chain | all chains | 16 of 16, 96 of 96 bits each | `make scan-check` on the final netlist of trunk-met5 | met |
| `scan_out` after reset, functional mode | defined | never unknown in 1,496 core_clk edges | `make scan-check` on the final netlist of trunk-met5 | met |
| Hand-off views checked against the layout | every check | models, SDCs and abstract pass | `make views` on trunk-met5 (`runs/views-final.rst`) | met |

Five mutants survive the sign-off's mutant check, four of the draw over all modules and one of the control draw, the same in run mut-gates, in the whole sign-off on eco-margin and in the whole sign-off on trunk-met5: the clock-gate enable of the formatter stuck at 1, that of staging stuck at 1 (once in each draw), the scorer gate's reset register without its reset, and a staging port-0 select stuck on, which only writes the next free row. None of them changes a port in any cycle of any bench run (traced run by run on the mutated netlist of whole2), so no test at the ports can catch them. A test that looks inside can, but the sign-off bench may not reach inside the design: its design check fails on a bind into the clock gate cell (run x-bind). They stay survivors of the sign-off check for that reason.

`make gate-check` (`tests/gates/run.sh`) answers them outside the sign-off. It builds the testbench on the RTL with `tests/gates/eru_gate_checks.sv`, which binds the rules of the specification's Clock gating and Staging sections to every unit clock gate and staging macro, and runs every bench test of `design.json`. With the mutated netlist of whole2 in place of the RTL it failed all 11 runs with any one of the five survivors, or with the splitter gate's reset term removed (mutant 94, which the reset test also catches in whole2 and which survived in earlier runs), and passed all 11 with none. The sign-off's own bench, coverage, mutant and netlist runs carry none of these checks, and each of their runs prints that it checked nothing inside the design.

The testbench, the latency bench and the reset X bench take their packet source, record checks and verdict from `tb/eru_bench_pkg.sv`, and the layout stages and the floorplan check take their geometry procedures from `flow/geometry.tcl`. A scan of the tree for runs of six or more repeated lines still finds 77 pairs, and one more added with the frozen RTL: the register that holds a unit's clock gate open after reset (`eru_gate_reset`) has the shape of the unit reset register (`eru_reset_stage`) with the opposite polarity and no test bypass. Folding one into the other would be an RTL change after freeze with no functional reason, so it is left as it stands. Sixty-three of them lie within the RTL (the two SRAM wrappers, and register, enable and handshake blocks of the units), which is left as it stands. Outside the RTL it pairs:

- the port declarations of the latency and X benches, because every bench declares the ports itself and keeps the design at its top as `dut` with its own start values on the resets and `out_ready`
- declarations of bench state in the testbench and the other two benches, the clock-domain checks of the X bench, and the reference model's result fields against signal declarations in the corrector and the parser, which are alike in shape only
- the depth and gain branches of the reference model's cut-write bookkeeping, which fill two separate tables
- the opening lines of the layout stage scripts and two Makefile rules
- two walks over a cell's nets in `flow/load.tcl`, which set the placement regions and the channel moves
- the pass and fail procedures of the floorplan check against those of the target scripts, which end with other exit codes
- the scan shift bench against itself and against the X bench's opening lines

Known weaknesses: the hand-off timing models take the grade's cell derates from derated library copies, because the layout tool leaves derates out of their clock-to-output arcs, and they still leave out the net derate and the crossing bounds (see the [integration notes](doc/integration.rst)). The clock target script counts the delay of the driver that the constraints put in front of the `core_clk` pin (0.16 to 0.23 ns at the slow corner), which the specification until commit `547b86c` said it left out; the specification now counts it (design review row 37). The tree stage of the release's flow times the clock trunk on the platform's layer values, which put trunk-met5's latest sink at 4.98 ns against 5.90 ns on the extracted 0.24 fF/um and 6.05 ns routed (`runs/clock-wire.rst`). Until commit `c3683fe` the clock target and idle power scripts extracted the layout without bringing the extraction to the timer, so their figures before that commit, the 3.27 ns insertion delay of run eco-margin among them, were taken without wire load. The hand-off SPEF comes from the layout tool's own extraction, which reads 6 to 23% more capacitance on the wide trunk wires than the open extractor that sign-off and the target scripts run, so the views' core_clk arrivals are 0.46 ns later on average than sign-off's (see the integration notes). The unit clock gates are held open in test mode, so scan does not test their enable logic (design review row 22). The flow's timing of the memories' read paths and sign-off's differ by up to 0.15 ns, which the routed repair's 0.15 ns margin covers, and layout results vary by a few tenths of a nanosecond from small changes upstream, so a change to the flow is judged by a sign-off run, not by the flow's own report.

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
