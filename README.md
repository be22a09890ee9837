# ERU: event reconstruction unit

The ERU is the Compton event reconstructor of a CZT gamma camera's module controller. It takes hit packets from the front-end aggregator on `fe_clk` (62.5 MHz), groups each event's pixels into up to four interactions, corrects depth and energy from per-pixel tables, finds the most likely scatter sequence with four vertex-check lanes, and sends list-mode cone records to the head-link block on `core_clk` (104 MHz). It is one flat block on sky130hd with 14 sky130 SRAM macros, built for a 15-year long-life grade.

![Routed layout, cells coloured by unit, memories in grey and the clock trunk in white](runs/eru-layout.png)

**Release 1.4, not signed off.** The layout is run part-widen, the flow of commit `811599c` (commit `4c9a1c8` after it corrects one count in the widening's log and gives the same final DEF). Its clock tree stage builds the `core_clk` trunk of clock inverters by design, its route stage moves taps by a delay buffer where setup paths between them miss and draws the trunks with their double-width rule on met4 and met5 only, and its ECO stage repairs the clock slew of the routed trunk and gives tapered trunk wire its wide rule back, whole or on the stretches where the rules allow. With the specification's die-area goal of 6,890,102 um2, which holds the outline fixed at RTL freeze (3105.44 x 2218.72 um), the whole sign-off run on it gives SIGNOFF PASS: 29 checks pass in both modes at every corner, DRC, LVS, IR drop, coverage and the mutant bars included (`runs/whole-signoff.txt`, run whole8 with `--record` at commit `811599c`). Every target script passes except the trunk report, so the design is not signed off, and `signoff/pending` gives each open item with its figure and cause. The RTL is frozen at commit `14ff2c9`, and a later RTL change needs a reason from a report, a review or a failing test.

Open items:

- Clock trunk wire on met4/met5 at double width and spacing: 98.02% of the wire outside pin access (96.12% of all trunk wire). Of the 2.56 mm drawn narrow, 1.14 mm lies on met3 where trunk nets leave the clock layers for short jogs, 0.82 mm on met4 and met5 beside or in line with other trunk nets' wire, supply straps, signal wires or the net's own wire, and 0.60 mm on the way down to pins (`runs/trunk-widening.rst`). Release 1.3 read 97.77%, release 1.2 96.94%, release 1.1 97.57% and release 1.0 97.72%. After the inverter tree, a new memory arrangement was built and routed, with the corrector strip between the two columns of gain banks: its best run, mem-split-band, read 98.60% but missed the clock targets at the slow corner (clock slew 0.704 ns, skew 0.676 ns, insertion delay 4.801 ns) and setup in the flow, so the release keeps its arrangement and the trunk report stays open with its cause in `signoff/pending` (`runs/memory-arrangement.rst`).
- The hand-off timing models' late clock-to-output arcs are up to 1.7% short of the timer, because the layout tool leaves derates out of them. The chip covers it with a late derate of 1.02 on the block ([integration notes](doc/integration.rst)).

The clock targets are met at every corner and mode. The ECO stage's clock slew repair moves the first delay buffer on long driver nets to the middle of their routed wire and gives taps and drivers with heavy wire a twin that takes part of their loads, and no tree pin is over 0.40 ns (worst 0.372 ns), with the insertion delay at 4.411 ns and the skew at 0.559 ns (`runs/clock-slew-repair.rst`, `runs/trunk-widening.rst`).

The unit clock gates stand beside their units and not at the clock root, which the plan had asked for. The change was reviewed (rows 20 to 22 of the [design review](doc/design_review.rst)), and the idle ratio holds with the ungated trunk at double width (10.74% on releases 1.4 and 1.3, 10.78% on release 1.2).

To rebuild the release, run `make signoff` in a clean checkout of commit `b3aaeb0` (71 minutes on 8 threads). It rebuilds synthesis, the layout, the GDS and the hand-off views into `build/eru`, runs the sign-off command and then the target scripts, and fails where either misses. Run release-1.4 did so with an empty home folder, reproduced the final DEF of run part-widen (sha256 `20a39aaf...`) and every figure below, and gave SIGNOFF PASS, the record check included, before the trunk report missed as listed (`runs/release.rst`). The commits after it change documents and run records and the trunk widening's own-net check (design review row 58) with its test `make widen-check`, and add the split memory arrangement as a layout setting (`MEMORY_ARRANGEMENT`) whose default keeps the release's arrangement; the ECO stage of the changed widening, run from run part-widen's routed design in a scratch worktree, gave the same final DEF (run widen-rely), and so did a CI rehearsal of `.ci/run` from a clean clone of commit `25c397a` with an empty home folder (19 minutes, `runs/release.rst`), the project's build of the layout at commit `c4fe71f`, and a CI rehearsal from a clean clone of commit `f51f59f` (21 minutes). A CI rehearsal of `.ci/run` from a clean clone of commit `b3aaeb0` with an empty home folder passed in 20 minutes, with the same final DEF. Release 1.3 (run trunk-widen, trunk report 97.77%) stays buildable from commit `d037d00`, release 1.2 (run slew-repair) from commit `0619d50`, release 1.1 (run skew-step) from commit `41a9755` and release 1.0 (run trunk-met5, the builder's own clock tree) from commit `076fa91`. The layout stages repeat exactly at a fixed thread count: the route stage gave the same routed design at 3 and 8 threads, and the ECO stage of commit `f320a74` the same final DEF at 4 and 8. The widening of commit `811599c`, run on release 1.3's final design in a scratch session, gave the same final DEF as run part-widen (sha256 `20a39aaf...`). The runs are recorded in [runs/](runs/README.rst), the last ones in `runs/trunk-widening.rst`, `runs/clock-slew-repair.rst` and `runs/release.rst`, and `runs/whole-signoff.txt` is the excerpt of the whole sign-off run.

## Targets

Every figure below is from run part-widen, the layout of the flow of commit `811599c`: the sign-off figures from its whole sign-off run whole8, the others from `make targets` and `make views` on it in the same `make signoff`, all reproduced by run release-1.4 from a clean checkout of commit `b3aaeb0`. Rows marked open are misses that `signoff/pending` lists with their figures and causes.

| Target | Limit | Measured | Run | State |
| --- | --- | --- | --- | --- |
| Cells at L = 4 | about 88,000 | 86,408 (L = 2: 58,584, 3: 73,080, 5: 100,854) | sign-off size check on part-widen; `make lanes` on the RTL frozen at commit 14ff2c9 | met, L = 4 |
| Throughput, cycles per event x lanes | 48 | 12 x 4 = 48 | bench run `test=workload` in the whole sign-off on part-widen | met |
| Two-interaction latency | 30 cycles | 22 | `tests/latency/run.sh` in `make targets` on part-widen | met |
| Setup, aged ss, func and shift | 0 ns | +0.179 ns func, +0.521 ns shift (slow corner) | whole sign-off on part-widen | met |
| Hold, every corner and mode | 0 ns | +0.144 ns (fast corner, both modes) | whole sign-off on part-widen | met |
| Data transition | 0.75 ns | no pin over | whole sign-off on part-widen | met |
| Clock-pin slew at typical (sign-off) | 150 ps | 146.5 ps | whole sign-off on part-widen | met |
| Clock slew, every tree pin, every corner and mode | 0.40 ns | 0.372 ns at the slow corner, 0.225 ns at the typical one, 0.166 ns at the fast one | `make clock-targets` on part-widen | met |
| core_clk skew over every sink | 0.6 ns | 0.559 ns at the slow corner, 0.265 ns at the typical one, 0.167 ns at the fast one | `make clock-targets` on part-widen | met |
| core_clk insertion delay | 4.5 ns | 4.411 ns at the slow corner (mean 4.211), 2.287 ns at the typical one, 1.531 ns at the fast one | `make clock-targets` on part-widen | met |
| Trunk wire on met4/met5 at double width and spacing | 100% | 98.02% outside pin access, 96.12% of all trunk wire | `make trunk-report` on part-widen | open |
| Idle power ratio | 15% | 10.74% | `make idle-ratio` on part-widen (final netlist, extracted wires) | met |
| Static IR drop | 3% | 0.51% (9.2 mV) | whole sign-off on part-widen | met |
| Outline | 7 mm2, 1.4:1 | 6.890 mm2, 3105.44 x 2218.72 um, 1.400 | floorplan check on part-widen | met |
| Die area goal | 6,890,102 um2 | 6,890,101.8 um2 | sign-off goals check on part-widen (whole8) | met |
| Open-region utilisation | 55% | 55.4% placed | floorplan check on the placement of trunk-met5, which part-widen shares | met |
| DRC, LVS, router violations | clean | DRC 0, LVS clean, router 0 | whole sign-off on part-widen | met |
| Equivalence of the routed netlist to the RTL | proved | proved, scan held off | `make equiv-final` on part-widen in run release-1.4 (the project build found the netlist unchanged from trunk-widen's) | met |
| Coverage | 90% lines and branches | 99.57% lines, 98.43% branches | whole sign-off on part-widen | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 (86.7%), 19 of 20 control (95%) | whole sign-off on part-widen | met |
| Unit clock gates closed when idle and open in a core reset, staging port 0 written once per entry | specification, Clock gating and Staging | every run passes, 10 gates and 5 staging macros checked in each | `make gate-check` (commit ff40f76) | met |
| Scan shift through every chain | all chains | 16 of 16, 96 of 96 bits each | `make scan-check` on the final netlist of part-widen | met |
| `scan_out` after reset, functional mode | defined | never unknown in 1,496 core_clk edges | `make scan-check` on the final netlist of part-widen | met |
| Hand-off views checked against the layout | every check | models, SDCs and abstract pass | `make views` on part-widen ([integration notes](doc/integration.rst)) | met |

Five mutants survive the sign-off's mutant check, four of the draw over all modules and one of the control draw, the same in run mut-gates, in the whole sign-offs on eco-margin and trunk-met5, in run whole5 on skew-step, in run whole6 on slew-repair, in run whole7 on trunk-widen and in run whole8 on part-widen: the clock-gate enable of the formatter stuck at 1, that of staging stuck at 1 (once in each draw), the scorer gate's reset register without its reset, and a staging port-0 select stuck on, which only writes the next free row. None of them changes a port in any cycle of any bench run (traced run by run on the mutated netlist of whole2), so no test at the ports can catch them. A test that looks inside can, but the sign-off bench may not reach inside the design: its design check fails on a bind into the clock gate cell (run x-bind). They stay survivors of the sign-off check for that reason.

`make gate-check` (`tests/gates/run.sh`) answers them outside the sign-off. It builds the testbench on the RTL with `tests/gates/eru_gate_checks.sv`, which binds the rules of the specification's Clock gating and Staging sections to every unit clock gate and staging macro, and runs every bench test of `design.json`. With the mutated netlist of whole2 in place of the RTL it failed all 11 runs with any one of the five survivors, or with the splitter gate's reset term removed (mutant 94, which the reset test also catches in whole2 and which survived in earlier runs), and passed all 11 with none. The sign-off's own bench, coverage, mutant and netlist runs carry none of these checks, and each of their runs prints that it checked nothing inside the design.

The testbench, the latency bench and the reset X bench take their packet source, record checks and verdict from `tb/eru_bench_pkg.sv`, and the layout stages and the floorplan check take their geometry procedures from `flow/geometry.tcl`. A scan of the tree for runs of six or more repeated lines still finds 80 pairs, one of them added with the frozen RTL: the register that holds a unit's clock gate open after reset (`eru_gate_reset`) has the shape of the unit reset register (`eru_reset_stage`) with the opposite polarity and no test bypass. Folding one into the other would be an RTL change after freeze with no functional reason, so it is left as it stands. Sixty-three of them lie within the RTL (the two SRAM wrappers, and register, enable and handshake blocks of the units), which is left as it stands. Outside the RTL it pairs:

- the port declarations of the latency and X benches, because every bench declares the ports itself and keeps the design at its top as `dut` with its own start values on the resets and `out_ready`
- declarations of bench state in the testbench and the other two benches, the clock-domain checks of the X bench, and the reference model's result fields against signal declarations in the corrector and the parser, which are alike in shape only
- the depth and gain branches of the reference model's cut-write bookkeeping, which fill two separate tables
- the opening lines of the layout stage scripts and two Makefile rules
- two walks over a cell's nets in `flow/load.tcl`, which set the placement regions and the channel moves
- the pass and fail procedures of the floorplan check against those of the target scripts, which end with other exit codes
- the scan shift bench against itself and against the X bench's opening lines
- the search for a cell's output pin in the clock cells and the scan stitch, and the argument and report set-up of the abstract and views checks, which are alike in shape only
- the pin boxes of a net in the trunk widening and in the trunk report, because the report, a check, takes no code from the flow that it judges

Known weaknesses: the hand-off timing models take the grade's cell derates from derated library copies, because the layout tool leaves derates out of their clock-to-output arcs, and they still leave out the net derate and the crossing bounds (see the [integration notes](doc/integration.rst)). The clock target script counts the delay of the driver that the constraints put in front of the `core_clk` pin (0.16 to 0.23 ns at the slow corner), which the specification until commit `547b86c` said it left out; the specification now counts it (design review row 37). The clock tree stage prices the clock wire at the extracted 0.24 fF/um and predicts the routed latest sink within 3% (4.31 against 4.44 ns on run skew-step), but the route stage's clock skew step judges taps on global-route estimates with the platform's layer values: the tap that it delayed on run skew-step read 4.106 ns there and 4.443 ns routed, so its 4.4 ns aim does not by itself hold the 4.5 ns limit, and it has no check on skew (design review rows 41 and 42). The ECO stage's clock slew repair judges slew with the layout tool's extraction, which reads the designed clock nets 6% higher than the clock target script at the median but as low as 0.85 times on some, and it has no check on insertion delay or skew: with a route that differed only by the wide rule on two delay buffer nets, a relay made its tap the latest at 4.520 ns (run slew-wide-pads, design review rows 48 and 49). The insertion delay of release 1.3 is 0.089 ns and its skew 0.042 ns inside their limits. The clock target script judges each routed result. Until commit `c3683fe` the clock target and idle power scripts extracted the layout without bringing the extraction to the timer, so their figures before that commit, the 3.27 ns insertion delay of run eco-margin among them, were taken without wire load. The hand-off SPEF comes from the layout tool's own extraction, which reads 6 to 23% more capacitance on the wide trunk wires than the open extractor that sign-off and the target scripts run, so on release 1.0 the views' core_clk arrivals were 0.46 ns later on average than sign-off's, and on run part-widen the views' latest register arrival is 0.29 ns after the clock target script's (see the integration notes). The trunk report reads double spacing from the rule recorded on each wire path, and on run part-widen, as on run trunk-widen, 67 boxes of the router's own wide trunk wire lie inside their rule's spacing to another net. The ECO stage's trunk widening counts them before and after and adds none, and it runs after the timing repair rounds, so its wider wire is timed but repaired only if rounds are left (design review rows 53 and 55). Narrow pieces shorter than the wide piece's overhang beside them count as narrow in the trunk report although they lie inside wide metal (design review row 58). The unit clock gates are held open in test mode, so scan does not test their enable logic (design review row 22). The flow's timing of the memories' read paths and sign-off's differ by up to 0.15 ns, which the routed repair's 0.15 ns margin covers, and layout results vary by a few tenths of a nanosecond from small changes upstream, so a change to the flow is judged by a sign-off run, not by the flow's own report.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-test, bench, coverage and mutants, latency bench, clock gate and staging write checks, spacing cases of the trunk widening, reset X bench, synthesis, equivalence, the flow through routing and ECO, early and layout sign-off checks, floorplan and scan checks, equivalence of the routed netlist |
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
