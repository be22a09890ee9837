Runs trunk-probes to trunk-met5: clock trunks on met4 and met5, and the clock tree
==================================================================================

Run eco-margin passed sign-off with 44.7% of its clock trunk wire on met4 and met5 at double width and spacing. These runs found why the rest lay on met1 to met3, moved the trunks to met4 and met5, and then tried to bring the tree to its skew, insertion and slew targets. They start from the tree of run eco-margin (``build/r14/cts.odb``) unless the table says otherwise, and run at 8 threads.

Causes
------

Three causes kept the trunks off met5, one behind the other.

The global router gives a net with a non-default rule no met5 at all. On the tree of eco-margin it put 0 um of guide on met5 with the wide rule on the trunk nets, with met5 opened to every signal net, and with the rule's width or spacing alone doubled. With the rule taken off, the clock layer range gave the upper trunk nets 8.2 mm of met5 guide.

The router's clock layer range applies only to clock nets that reach no register clock pin. Most trunk nets drive the fine clock gates, whose clock pin is a latch's, so the router routed them on the signal layers. Holding the trunk nets to met4 and met5 with the layout tool's own per-net layer range (the hook ``tool_route_on_layers``) gave 53.6 mm of met5 and 74.1 mm of met4 run guides, and 10.2 mm on met3.

With both, the detailed router drew nearly every met5 run at the layer's own width, as a taper (47 mm on 328 nets). The two supply nets' met5 straps were 4.8 um wide and 13.6 um apart, which leaves 8.8 um between them. A trunk wire at double width and spacing needs 9.6 um (3.2 um of wire and 3.2 um on each side), so none fitted. IR drop on that grid was 0.21% against 3%, so the straps were made 3.2 um wide and the two nets 27.2 um apart, which leaves 24 um, room for three trunk wires (run trunk-met5).

The trunk report had counted every path of a trunk net at the net's rule. A path that the router writes as a taper carries no rule and is drawn at the layer's own width, so run trunk-held read 98.21% where the wire on met4 and met5 at double width was 53.36%. The report now counts a taper at the layer's width, and it judges the wire outside pin access, the segments within 5 um of a pin of their net, since every trunk net drops through met1 to met3 to cell pins on li1. It reads 44.71% on eco-margin.

The clock target script extracted the layout but did not bring the extraction to the timer, which sees extracted wires only through a SPEF. Its skew, insertion and slew figures were taken without wire load since it was written, and eco-margin's insertion delay of 3.27 ns is about 5 ns with wires, as the hand-off views and sign-off's paths show. The script now writes and reads a SPEF. The idle power script shared the fault and the fix.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk wire on met4/met5 at double width
     - Result
   * - trunk-probes
     - global route only: wide rule on and off, met5 opened, width or spacing alone doubled
     - no met5 guide with any wide rule, 8.2 mm without
     - cause 1 found
   * - trunk-global
     - route stage with the trunks' rule off in global routing
     - 50.3% by the old report
     - horizontal runs into the fine gates stay on met3 (47.7 mm)
   * - trunk-guides
     - run guides of the trunks moved to met4 and met5 by script before detailed routing
     - 53.0% by the old report
     - the detailed router does not keep to guide layers it is given so
   * - trunk-held
     - trunks held to met4-met5 by the per-net layer range
     - 98.21% by the old report, 53.36% counted right
     - 47 mm of met5 tapered, report fault found
   * - rule variants
     - met5 at double width and single spacing, single width and double spacing, with listed vias, without timing, with the trunks routed first, and with wires off the tracks
     - taper 59 mm, 27 um, 48 mm, 48 mm, 48 mm, 5.4 mm
     - only met5 at its own width fits; off the tracks the router ran 41.6 mm of horizontal trunk on met4
   * - trunk-met5
     - met5 straps 3.2 um, nets 27.2 um apart, with the hold and the rule off in global routing
     - 96.50% of all trunk wire, 97.72% outside pin access
     - 2.3 mm on 123 nets tapered near pins; sign-off slack, electrical and clocks pass
   * - tree-repair
     - the layout tool's routed clock tree repair on trunk-held
     - not read
     - setup +0.847 to -0.391 ns, hold to -0.019 ns: it counts the gates' clock pins as sinks, undone
   * - chain-cut
     - ECO taking 16 chain buffers out above the latest sinks of trunk-met5
     - not read
     - setup -2.209 ns, with a gain bank's clock at 8.0 ns, undone
   * - tree-priced
     - trunk layers priced at double width for the tree builder (half the resistance, 0.24 fF/um)
     - not routed
     - tree depth 24 to 26, builder's latency 7.4 to 7.7 ns, stopped
   * - tree-clock-cells
     - tree built from the clock buffer cells only
     - not routed
     - tree depth 25 to 38, builder's latency 9.1 to 9.5 ns, stopped

Run trunk-met5 is the flow of commit ``666e9cb``, and its database is kept as ``build/r15``. The flow gave setup +0.004 ns and hold +0.052 ns after the ECO, and sign-off (``--only slack,electrical,clocks``) +0.109 ns and +0.121 ns.

The clock tree
--------------

Measured with wires, the tree of trunk-met5 misses the project's own clock targets at the slow corner in the functional mode: insertion delay 5.13 to 6.05 ns against 4.5, skew 0.92 ns against 0.6, and 75 tree pins over the clock slew limit of 0.40 ns (worst 0.60 ns). The tree is 12 to 18 buffers deep, because the builder balances the ungated registers against the ten gated branches with chains of small buffers, and it sizes the trunk drivers for wire at the layer's own width. Sign-off's own clock and electrical checks pass on it. The four attempts in the table above each missed, so the targets stay open in ``signoff/pending`` with these figures.

Whole sign-off on trunk-met5
----------------------------

``signoff run signoff/eru.toml -D results=r15 --record --out build/signoff/whole3`` passed 28 checks and failed the goals check, whose die area goal of 6,890,100 um2 rounds the sides of the frozen outline (3105.44 x 2218.72 um, 6,890,101.8 um2). ``runs/whole-signoff.txt`` is its excerpt, ``runs/signoff.csv`` its record, and ``runs/trunk-met5-paths.txt`` lists its worst setup paths. The functional mode's worst paths run from ``out_ready`` into the formatter (+0.109 ns), and the shift mode's from ``core_rst_n`` to the staging pointers under their 9.0 ns bound (+1.157 ns). The rtl check notes that 1,914 of its 52,290 compare points rest on random simulation rather than proof. The project's target scripts on the same layout (``make targets``) passed the latency, scan, X and equivalence checks and the idle ratio, and missed the slow corner's clock targets and the trunk report.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-margin
     - trunk-met5
   * - Setup, slow corner, func / shift (ns)
     - +0.008 / +0.881
     - +0.109 / +1.157
   * - Hold, fast corner (ns)
     - +0.134
     - +0.121
   * - Power (mW)
     - 216.1
     - 218.4
   * - IR drop
     - 0.21%
     - 0.48%
   * - Trunk wire on met4/met5 at double width, outside pin access
     - 44.71%
     - 97.72%
   * - Idle ratio, with wires
     - not measured with wires
     - 10.43%
   * - core_clk insertion, skew, worst tree slew, slow corner, with wires (ns)
     - not measured with wires
     - 6.052, 0.921, 0.601
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - 28 pass, goals fails on the die area rounding

With the die-area goal brought to 6,890,102 um2, the whole sign-off run on trunk-met5 was repeated (``signoff run signoff/eru.toml -D results=r15 --record --out build/signoff/whole4``) and gave SIGNOFF PASS with 29 checks and the same figures. ``whole-signoff.txt`` is its excerpt.

Narrow trunk wire
-----------------

The trunk report now classes the narrow wire that lies outside pin access. On trunk-met5 it is 2.91 mm of 132.9 mm: 1.51 mm on met4, 1.38 mm on met5 and 0.03 mm below. 82% of it lies within 50 um of a pin of its net, mostly on the last levels of the tree (levels 13 and 14 hold 1.73 mm), on nets driven by ``buf_12`` cells (1.92 mm), and 88% of it in the open logic rather than the memories' channels. Of the segments more than 50 um from any pin (0.53 mm), the longest lie in the channel south of the staging array (y = 610 to 790 um).

Run trunk-first tried the first fix that this suggests: the trunk nets were given priority in the detailed router through the layout tool's hooks, so that they are routed ahead of the signal nets and give way last. The share of trunk wire outside pin access at double width stayed where it was (97.67%, against 97.72%), the narrow wire below met4 grew from 0.03 to 0.61 mm, and the ECO ended at -0.055 ns against +0.004 ns. The router therefore does not taper for want of room left by the signal nets, and the change was not kept. The taper near pins is the router's own way into a pin, and the next thing to try is via definitions in the wide rule, which has not been done.
