Clock slew repair on the routed design
======================================

These runs took up the 16 clock tree pins of run skew-step (release 1.1) that missed the 0.40 ns slew limit at the aged slow corner (worst 0.483 ns), and the taps close to the limit. Each started from the routed design of run skew-step (its ``route.odb``, rebuilt at 8 threads by the project's build) and ran the ECO stage at 8 threads in a scratch worktree, then the clock target script in the functional mode at the slow and typical corners and the trunk report. Run slew-wide-pads ran the route stage too, from run skew-step's tree stage. Figures are at the slow corner with the grade's derates.

Where the estimates stand
-------------------------

Before choosing where to repair, the slew at the load pins of every designed clock net (417 nets driven by the trunk's inverters, the unit drivers, the taps and their delay buffers) was read four ways on run skew-step and set against the clock target script, which extracts the layout with the kit's maximum rules in the open tool:

- The clock target script on the routed design before the ECO stage (``route.def``) read the same slews as on the final layout, to the picosecond on the nets over the limit, so the routed design is where the misses can be seen.
- The first global route of the route stage, priced with the platform's layer values, read the long trunk nets up to 1.72 times low (0.81 to 1.72, median 1.02 over all 417 nets).
- The same global route priced with the tree stage's wire values (``clock_wire_rc``) read 0.54 to 1.40 times the clock target script's figure (median 0.98): right on average, but the first global route is not the one that detailed routing follows, and a tap of the staging unit read 0.483 ns there and 0.306 ns routed. It cannot pick the nets near the limit.
- The layout tool's extraction of the routed design, which the ECO stage runs, read 0.85 to 1.34 times the clock target script's figure (median 1.06; 421 nets). Its figure is higher on nearly every net over 0.35 ns: 0.497 against 0.409 ns on the scorer lane tap that missed, 0.497 against 0.483 ns on the splitter's unit driver.

The repair therefore runs in the ECO stage on the extracted routed design, with the clock targets' 0.40 ns as its aim as that extraction reads it, which leaves the 6% by which it reads high at the median.

The net of the worst pins runs from a unit driver beside the splitter's gate, under gain memory 4's bottom edge at (1428, 552) um, to the first delay buffer of the splitter's tap 2 above its top edge at (1042, 1004). Its wire, followed shape by shape, runs west under the memory on met5 for 666 um, north on met4 at x = 770 um for 510 um, and east above it: 1.53 mm where the plan counted the 0.84 mm by the rows.

The repair
----------

``flow/clock_slew.tcl``, called by the ECO stage before its timing repair, takes each designed clock net whose slowest load pin reads over ``CLOCK_SLEW_AIM`` and:

- where the net's one load is the first delay buffer of a tap's chain, follows the net's routed wire on a 5 um grid from driver to load, moves that buffer to the point of the path nearest its middle that lies outside the macros' halo, and gives it the unit drivers' ``clkbuf_16``; the chain's delay stays about where the tree stage put it, since the buffer was there already;
- where a clock buffer (a tap or a unit driver) has several loads, puts a twin of it beside it on the same input net, which takes the loads of one of two groups, the split of all ways (up to 12 loads) whose longer wire is shortest;
- leaves inverters and single loads that are not delay buffers, whose repair would add a stage to a branch;
- takes the antenna diodes and loads off the changed nets, places the new and moved cells with every other cell held, routes the changed nets again (incremental global route, then detailed route), runs antenna repair without the route stage's margin where the antenna check fails, and fills the rows again.

It runs up to two rounds, each judged on a new extraction, before the ECO's timing repair. The routing is not confined to the changed nets. On run slew-repair the antenna check failed after each round's detailed route, and antenna repair put 48 jumpers on 55 nets in the first round and 20 on 22 in the second, most of them nets that the repair had not changed. The ECO's timing repair that follows routes again as well.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Nets repaired (rounds)
     - Pins over 0.40 ns (worst)
     - Insertion (ns)
     - Skew (ns)
     - Trunk report
     - Flow's final setup / hold (ns)
   * - skew-step (release 1.1)
     - none
     - none
     - 16 (0.483)
     - 4.443
     - 0.522
     - 97.57%
     - -0.066 / +0.138
   * - slew-relays-all
     - aim 0.37 ns; a new relay ahead of any single load, the trunk's head inverters included; twins split by two-means
     - 21 (1)
     - 13 (0.493)
     - 4.748
     - 0.846
     - 96.28%
     - -0.084 / +0.100
   * - slew-aim
     - aim 0.40 ns; relays only in place of a first delay buffer; antenna diodes taken off the changed nets
     - 10 (1)
     - 3 (0.429)
     - 4.415
     - 0.498
     - 96.74%
     - -0.013 / +0.112
   * - slew-repair
     - splits chosen from all ways; antenna repair without margin; two rounds
     - 10 and 4 (2)
     - 0 (0.365)
     - 4.450
     - 0.566
     - 96.94%
     - +0.031 / +0.105
   * - slew-wide-pads
     - slew-repair with the route stage giving the clock skew step's delay buffer nets the wide rule and the clock layers (design review row 43)
     - 10 and 4 (2)
     - 0 (0.386)
     - 4.520
     - 0.576
     - 96.26%
     - -0.081 / +0.106

The router left no violation in any of them. Run slew-relays-all put relays ahead of two of the trunk's head inverters, which made their branches a stage later (insertion 4.748 ns), and it kept the antenna diode and the load that antenna repair had put at the far end of the splitter driver's net, so that net still ran to the far end and read 0.530 ns after the repair. In run slew-aim antenna repair with the route stage's 30% margin rerouted 68 nets with jumpers after the repair, and the unit driver of free tap 1, which the repair had not touched, came out at 0.429 ns. Run slew-repair met all three clock targets at the slow corner (typical corner: 0.227 ns worst slew, 0.240 ns skew, 2.283 ns insertion). Its partial sign-off (slack, clocks, electrical) passed with setup +0.188 ns and hold +0.139 ns. Its extracted clock nets left over the aim after two rounds were a head inverter of the trunk (0.448 ns; 0.362 ns by the clock target script on run skew-step) and a tap with one load (0.419 ns; 0.339 ns), which the repair leaves. The ECO's timing repair after the slew repair moved more trunk wire: the layout tool's extraction then read scorer lane 0's first tap at 0.42 ns (0.367 ns before the ECO), and the clock target script reads a pin below it as the worst at 0.365 ns.

The flow of commit ``f598558`` built in ``build/eru`` by ``make signoff`` (run whole6) gave run slew-repair's final DEF again (sha256 ``8cf0904b...``), in a process of its own. A review of that commit found that the repair edited the touched nets in the order of their database handles, which need not repeat between runs, set dont_touch on every load that a twin took, could move a relay a second time or split a clock gate, and held nets without the wide rule to the clock layers, none of which happened on run slew-repair. Commit ``aeb1eed`` edits the nets in name order and mends the rest, checks after the repair that no sink sees an inverted clock, and lists the nets still over the aim after the ECO's timing repair. The check passed on run slew-repair's final database and failed with 35 sinks once a clock inverter was put ahead of one leaf buffer, both in a scratch session. A scratch ECO run of commit ``aeb1eed`` from the same routed design gave the same final DEF, and listed a head inverter of the trunk (0.449 ns) and scorer lane 0's first tap (0.419 ns) as left over the aim. Commit ``2db8b10`` shares the test for antenna cells and the detailed route call within the repair, and a scratch ECO run of it gave the same final DEF again.

Run slew-wide-pads routed differently from the route stage on, as any change there does, and the splitter's tap 2, whose first delay buffer had become a relay, gave the latest sink at 4.520 ns: the repair has no check on the insertion delay or the skew, so a relay can make a tap later. Run slew-repair's flow is the one committed (commit ``f598558``), and design review row 43 stays open.

The trunk report fell from 97.57% to 96.94%: the narrow trunk wire outside pin access grew from 3.05 to 3.98 mm, and all narrow trunk wire, pin access included, from 6.05 to 7.11 mm. Of the latter growth, 0.40 mm is on the nets of the eight twins (0.37 mm on four of them), and the rest on nets that the ECO's routing drew again, among them nets that the repair did not touch, such as the unit driver of scorer lane 3's tap 1 (2.6 to 149.5 um narrow). By distance from the nearest pin of its net, the narrow wire outside pin access within 50 um of a pin hardly changed (2.67 to 2.73 mm), and the narrow wire further out grew from 0.37 to 1.25 mm, much of it as TAPER segments in the middle of long met5 and met4 runs. Why the router drew those runs narrow was not found.
