Runs both-modes to final: closing the routed design for sign-off
================================================================

These runs took the layout from a routed design that missed setup by 1.7 ns in the functional mode and by up to 6 ns in shift mode to one within 0.2 ns of sign-off in both modes. Each ran the whole flow from the floorplan at 8 threads (6 for ready-margin) into a folder of its own under ``build/``, and each was judged by ``signoff run signoff/eru.toml -D results=NAME --only slack,clocks,electrical`` unless the table says otherwise. The flow's own figures are at the slow corner with the layout's constraints (``constraints/eru_flow.sdc``), and sign-off's are its worst item over both modes and all corners.

Causes and fixes
----------------

The layout repaired against the functional constraints alone, so the shift mode's paths (the reset synchronisers' test bypass, the scan enable, the scan data) were never repaired. The layout now reads its own file, which keeps the functional clocks and leaves the test controls free (run both-modes). Its first version gave ``test_mode`` and ``scan_en`` an input delay on both clocks, and the paths from one clock's delay to the other clock's registers, 0.02 ns apart, took placement to -11 ns. ``test_mode`` now has no delay, and the scan enable's cross-clock pairs are false paths in the layout's file.

The reset ports' input delay counted from the registers' mean clock arrival, which took 5.7 ns of their 9.0 ns bound once the tree was built. It now counts from the clock edge. Repair strung the reset nets' buffers in chains of 30 to 40, which took the far registers 10 ns from the synchroniser. Balanced buffer trees on every net over 100 loads (``flow/fanout_trees.tcl``) and a reset register in each unit (RTL commit 14ff2c9) shortened the nets, but the chains came back until the corrector fence was lifted.

The fence around the corrector strip, which steers global placement, kept repair and clock buffers out of the strip. They were placed at its edges and stacked there, up to nine in series at one spot, and the corrector's clock branches zigzagged from edge to edge, 1 ns later than every other unit's. Lifting the fence after global placement (run fence-lift) cut the tree's skew from 956 to 287 ps and the routed WNS from -0.81 to +0.11 ns.

Hold repair put 1.2 ns delay cells on outputs that also fed functional paths, because the scan chains hopped between gated clock branches thousands of times. The chains now run clock group by clock group, with 92 hops in all.

Sign-off found 3 slew misses and 0.1 to 0.3 ns of setup that the flow did not see, because the flow extracted with the platform's rules, which read about a tenth less capacitance than the kit's maximum rules that sign-off uses. With the kit's rules in the ECO and 50% of slew kept in hand at global route, the slews pass and the flow's routed slack is within 0.02 to 0.2 ns of sign-off's.

In shift mode, hold from ``fe_clk``'s early mean arrival to ``core_clk``'s registers missed by 1.8 ns at the slow corner, through the scan enable's second input delay. The false paths through the port's net that the layout uses crash the sign-off timer (a segmentation fault in its exception matching, run fence-lift), so the shift constraints give the scan enable one delay, on ``core_clk``.

IR drop stayed at 3.18% with wider met5 straps, because the ring's only met5 sides are the north and south ones and the current reached the centre through the thin met4 straps. The met5 straps' ends on the west and east edges are supply pins too since run edge-pins.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Tree WNS (ns)
     - Tree skew, latency (ps, tree builder)
     - Flow final WNS (ns)
     - Sign-off
   * - both-modes
     - layout constraints for both modes, trees over 100 loads, reset delays from the edge
     - +0.230
     - +0.021
     - 438, 3581 to 4019
     - -2.324
     - setup -2.88, recovery -2.47, 163 slew pins over (worst 2.57 ns); hold and recovery in shift pass
   * - unit-resets
     - a reset register in each unit, outline for the placed cells (55.4%)
     - +0.253
     - +0.008
     - 956, 4710 to 5666
     - -0.801
     - setup -0.90, shift recovery -0.98, shift hold -1.83, 21 slew pins over
   * - fence-lift
     - corrector fence lifted after global placement, chains by clock group
     - +0.263
     - +0.192
     - 287, 3923 to 4210
     - +0.112
     - setup -0.11 (2 endpoints), 3 slew pins over (worst 0.80 ns), clocks pass, shift passes, IR 3.18%
   * - met5-wide
     - met5 straps 6.4 um every 40.8 um
     - +0.245
     - +0.141
     - 112, 5251 to 5363
     - +0.019
     - setup -0.33 (29 endpoints), 3 slew pins over
   * - eco-rules
     - ECO on the kit's maximum extraction rules
     - +0.245
     - +0.141
     - 112, 5251 to 5363
     - -0.129
     - setup -0.11 (28 endpoints), 3 slew pins over
   * - route-margins
     - route-stage margins of 0.2 ns and 50% of slew, ECO rounds for any gain
     - +0.245
     - +0.141
     - 112, 5251 to 5363
     - -0.105
     - setup -0.10 (10 endpoints, ``out_ready`` to the formatter), slews pass
   * - constraints-reread
     - met5 back to 4.8 um every 27.2 um, constraints read again once wires are loaded
     - +0.263
     - +0.188
     - 287, 3923 to 4210
     - -0.027
     - setup -0.19 (5 endpoints, gain memory read data to ``group_word_6``), slews pass
   * - edge-pins
     - met5 strap ends on the west and east edges as supply pins
     - as constraints-reread
     - +0.188
     - as constraints-reread
     - -0.446
     - not judged; the floorplan check passes
   * - ready-margin
     - 0.5 ns more input delay on ``out_ready`` in the layout's constraints
     - +0.322
     - -0.197 (against the tighter budget)
     - 154, 5166 to 5320
     - -0.598 (against the tighter budget)
     - not judged; the margin was taken out again, since repair could not shorten those paths
   * - eco-rounds
     - the ECO in up to three rounds
     - as ready-margin
     - as ready-margin
     - as ready-margin
     - -0.598 (rounds 2 and 3 gained nothing)
     - not judged

   * - final
     - the flow of commit ``614e8dc``, built in ``build/eru`` by ``make``
     - +0.263
     - +0.188
     - 287, 3923 to 4210
     - +0.054
     - whole run: setup -0.089 ns at one endpoint (gain memory read data to ``group_word_6``); every other check passes, DRC and LVS included; IR drop 0.21%
   * - eco-margin
     - 0.15 ns of setup kept in hand in the routed repair (commit ``6b8f140``)
     - +0.263
     - +0.188
     - 287, 3923 to 4210
     - +0.043
     - whole run: SIGNOFF PASS, 29 checks passed; setup +0.008 ns

Whole sign-off runs
-------------------

Two whole runs of ``signoff run signoff/eru.toml --record`` were made on the routed full-size design, in both modes at every corner. Run final was judged by the first (``build/signoff/whole1``, 40 minutes at 8 cores). Its only miss of the design was setup at the slow corner in the functional mode, -0.089 ns at one endpoint; the other failures were pending rows under which nothing failed any more. Run eco-margin, whose routed repair keeps 0.15 ns in hand, was judged by the second (``build/signoff/whole2``), with those rows removed. The excerpt of the second is ``whole-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - final
     - eco-margin
   * - Setup slack, slow corner, func / shift (ns)
     - -0.089 / +0.882
     - +0.008 / +0.881
   * - Hold slack, fast corner (ns)
     - +0.133
     - +0.134
   * - Clock skew, port skew (ns)
     - 0.593, 0.306
     - 0.593, 0.306
   * - Clock pin slew, typical corner (ps)
     - 111
     - 111
   * - Power on the workload (mW)
     - 216.1
     - 216.1
   * - IR drop
     - 0.21% (3.8 mV)
     - 0.21% (3.8 mV)
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - Coverage, lines and branches
     - 99.57%, 98.43%
     - 99.57%, 98.43%
   * - Mutants killed
     - 86.7% (control 95%)
     - 86.7% (control 95%)

Other runs and probes
---------------------

- whole0: a whole sign-off run on the layout of the previous flow (commit ``fe8865b``), made first to find the checks never run before. It failed crossings (21,201 crossings without an entry), LVS and DRC (5,970 cells without layout in the GDS, since the merge deleted library cells that the design used, and the rule failures around them), IR drop (3.21%) and electrical (400 slew pins over). The crossing entries, the GDS merge's fix and its instance check followed from it.
- Tree builder probes on the placement of run unit-resets: a skew limit of 0.6 and of 0.8 ns instead of 0.4 ns built the same tree (956 ps), and letting the builder copy clock gates changed nothing either. The same tree with the fence lifted gave 183 ps, which led to run fence-lift.
- The tool's own clock tree repair on the routed design of run eco-rules made setup worse (-0.30 ns against +0.70 ns in that session) and was not taken into the flow.
- Global route probes on the tree of run eco-margin: with met5 opened to all signal nets, and with the trunk nets held to met4-met5 one by one, the router still gave the trunks' horizontal runs met3 guides and no met5 (598 of 1.5 million guides on met5 in all). The trunk share stays open.
- The X check on the placement of run scan-tail with the earlier stitch failed, as it should, with every ``scan_out`` bit unknown for a while after reset (``scan-tail.rst``).

