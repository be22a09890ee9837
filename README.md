# ERU: event reconstruction unit

The ERU is the Compton event reconstructor of a CZT gamma camera's module controller. It takes hit packets from the front-end aggregator on `fe_clk` (62.5 MHz), groups each event's pixels into up to four interactions, corrects depth and energy from per-pixel tables, finds the most likely scatter sequence with four vertex-check lanes, and sends list-mode cone records to the head-link block on `core_clk` (104 MHz). It is one flat block on sky130hd with 14 sky130 SRAM macros, built for a 15-year long-life grade.

![Routed layout, cells coloured by unit, memories in grey and the clock trunk in white](runs/eru-layout.png)

## Release 1.5

Release 1.5 is built from commit `46e78fa`, which run release-1.5 rebuilt from a clean checkout in 68 minutes (`runs/release.rst`). Its layout is still run part-widen, the flow of commit `811599c`, whose whole sign-off run (run whole8, [runs/whole-signoff.txt](runs/whole-signoff.txt)) gives SIGNOFF PASS with 29 checks in both modes at every corner, DRC, LVS, IR drop, coverage and the mutant bars included. Since release 1.4 the trunk report measures double spacing from the layout's shapes, and the flow can draw the clock trunk itself on planned tracks (`TRUNK_DRAWN=1`, not the default, [runs/trunk-drawn.rst](runs/trunk-drawn.rst)). The release is not signed off, because the trunk report misses while every other target script passes. To rebuild it, run `make signoff` in a clean checkout of commit `46e78fa`. The commits after it change documents, the drawn trunk stage and one procedure of the trunk report, with the same figures (`runs/release.rst`). The RTL is frozen at commit `14ff2c9`, and a later RTL change needs a reason from a report, a review or a failing test. Earlier releases and their rebuilds are listed in [runs/release.rst](runs/release.rst).

## Open items

- Clock trunk wire on met4/met5 at double width and double spacing reads 98.00% outside pin access (96.10% of all trunk wire) against 100%, with the spacing measured. Three kinds of attempt missed it: the router's trunk with its rules, settings and widening (98.02% by the recorded rule), a new memory arrangement, and a trunk drawn on planned tracks, whose best routed run read 98.68% but whose runs missed the clock targets or setup, and the antenna rule ([signoff/pending](signoff/pending), `trunk_report`).
- The hand-off timing models' late clock-to-output arcs are up to 1.7% short of the timer, because the layout tool leaves derates out of them. The chip covers it with a late derate of 1.02 on the block ([signoff/pending](signoff/pending), `timing_models`).

## Targets

Every figure below is from run part-widen, the layout of the flow of commit `811599c`. The sign-off figures come from its whole sign-off run whole8 and the others from `make targets` and `make views` on it, and run release-1.5 reproduced all of them from a clean checkout of commit `46e78fa`, with the trunk report's measured spacing. Rows marked open are listed in `signoff/pending`.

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
| Trunk wire on met4/met5 at double width and spacing | 100% | 98.00% outside pin access, 96.10% of all trunk wire, spacing measured (98.02% by the recorded rule) | `make trunk-report` on part-widen | open |
| Idle power ratio | 15% | 10.74% | `make idle-ratio` on part-widen (final netlist, extracted wires) | met |
| Static IR drop | 3% | 0.51% (9.2 mV) | whole sign-off on part-widen | met |
| Outline | 7 mm2, 1.4:1 | 6.890 mm2, 3105.44 x 2218.72 um, 1.400 | floorplan check on part-widen | met |
| Die area goal | 6,890,102 um2 | 6,890,101.8 um2 | sign-off goals check on part-widen (whole8) | met |
| Open-region utilisation | 55% | 55.4% placed | floorplan check on the placement of trunk-met5, which part-widen shares | met |
| DRC, LVS, router violations | clean | DRC 0, LVS clean, router 0 | whole sign-off on part-widen | met |
| Equivalence of the routed netlist to the RTL | proved | proved, scan held off | `make equiv-final` on part-widen in run release-1.5 | met |
| Coverage | 90% lines and branches | 99.57% lines, 98.43% branches | whole sign-off on part-widen | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30 (86.7%), 19 of 20 control (95%) | whole sign-off on part-widen | met |
| Unit clock gates closed when idle and every gate but the formatter's open in a core reset, staging port 0 written once per entry | specification, Clock gating and Staging | every run passes, 10 gates and 5 staging macros checked in each | `make gate-check` (commit ff40f76) | met |
| Scan shift through every chain | all chains | 16 of 16, 96 of 96 bits each | `make scan-check` on the final netlist of part-widen | met |
| `scan_out` after reset, functional mode | defined | never unknown in 1,496 core_clk edges | `make scan-check` on the final netlist of part-widen | met |
| Hand-off views checked against the layout | every check | models, SDCs and abstract pass | `make views` on part-widen ([integration notes](doc/integration.rst)) | met |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model self-test, bench, coverage and mutants, latency bench, clock gate and staging write checks, spacing cases of the trunk widening and of the trunk report, reset X bench, synthesis, equivalence, the flow through routing and ECO, early and layout sign-off checks, floorplan and scan checks, equivalence of the routed netlist |
| `make` | Everything from the committed files: grade, synthesis, layout to GDS, hand-off views, the whole sign-off and the project's target scripts |
| `make synth`, `make place`, `make route` | One stage and the stages before it; a stage reruns only when the content of its inputs changes |
| `make views` | The abstract, netlist, timing models, parasitics and stand-alone SDCs of the final layout, and their checks against it |
| `make signoff` | The sign-off command on the final layout, then the project's own target scripts; it fails where a target script misses |

Results go to `build/`, which may be a link to a cache folder. `build/eru/` holds each stage's database and DEF. `make RESULTS=build/NAME` builds into another folder, and `signoff run signoff/eru.toml -D results=NAME` judges it. Layout stages repeat exactly only at a fixed `THREADS` (8 by default); another count runs them again.

## Tools

The project needs the installed sign-off command `signoff`. Its configuration is `signoff/eru.toml`, which includes the specification's limits in `signoff/eru.limits.toml`. [tools/](tools/) holds the make include, scripts and hooks of the synthesis, layout, simulation and equivalence tools, and [tools/README.rst](tools/README.rst) names them with their versions. The project also needs OpenROAD and KLayout for pictures, the GDS merge and the target scripts, OpenROAD's `sta` for the check of the hand-off SDCs, Verilator, and Python 3 for the reference model. The sky130A kit is read from `$PDK_ROOT`.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline, resets, modes
- [Interface](doc/interface.rst): ports, formats, registers, order and outcome
- [Floorplan](doc/floorplan.rst) and [constraints](doc/constraints.rst)
- [Integration notes](doc/integration.rst): hand-off views and their use at the chip level, verification notes, repeated code and known weaknesses
- [Release record](runs/release.rst): release history, rebuild rehearsals and the commits after each release
- [Design review](doc/design_review.rst)
- [Runs](runs/README.rst): every run that decided something
