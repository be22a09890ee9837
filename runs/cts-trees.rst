Clock trees
===========

The trees are built by ``flow/cts.tcl`` on the final placement (``runs/place-closing.rst``). Each of the ten unit clock gates gets a clkbuf_8 trunk buffer on its output, the tree builder then builds core_clk and fe_clk at the slow corner with a skew limit of 0.4 ns and a slew aim of 0.3 ns, and every clock net that drives no register or macro clock pin is given a rule of twice the width and spacing and the layers met4 and met5. The constraints are then read again with the tree built, so that the port budgets follow the mean clock arrival, and setup and hold are repaired at both corners with a hold margin of 0.1 ns. Both corners are read in one session, so the grade's slow derates apply to the fast corner as well, which makes its hold checks the more pessimistic.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Gates
     - Repair
     - core_clk latency, skew (tree)
     - Worst clock slew after repair (ns)
     - WNS, TNS (ns)
     - Hold WNS (ns)
   * - cts-root-gates
     - gathered in a row above the core_clk pin
     - cells free to move, legalised with the channels closed
     - 3.36 to 3.81 ns, 0.46 ns
     - 1.98
     - -2.995, -23.2
     - -0.045
   * - cts-unit-gates
     - beside their units
     - as above
     - 3.47 to 3.78 ns, 0.31 ns
     - 1.98
     - -1.066, -72.4
     - -0.384
   * - cts-final
     - beside their units
     - cells held in place, no new logic, plain legalisation
     - 3.47 to 3.78 ns, 0.31 ns
     - 0.34
     - -0.118, -0.4
     - +0.100

With the gates gathered at the root, every enable had to cross the die and arrive before a clock that is about 3 ns earlier than the clock of the registers that drive it. The worst path ended at the staging gate's enable and missed by 3 ns, so the gates were left beside their units, below the trunk from the root. The trunks up to each gate are therefore not gated.

In the first two runs one staging register's clock had a slew of 1.98 ns. Legalising with the channels closed had moved its leaf buffer across a staging macro, 560 um away from the register. The repair after the tree now keeps cells where they are and makes no new logic, and a plain legalisation follows it. A try that moved every leaf buffer more than 150 um from its sinks' centre next to the nearest sink made 147 moves and raised the worst clock slew to 3.5 ns. It was dropped.

Final tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - core_clk
     - fe_clk
     - Target
   * - Latency at the registers, tree builder (ns)
     - 3.47 to 3.78
     - 2.26 to 2.34
     - insertion 4.5
   * - Skew at the registers, tree builder (ns)
     - 0.31
     - 0.07
     - 0.6
   * - Latency at the slow corner, derates included (ns)
     - 3.44 to 4.58
     - not read
     -
   * - Worst clock slew at a register or macro pin (ns)
     - 0.336 (gain bank 2, clk1)
     - below it
     - 0.40
   * - Trunk nets with the wide rule on met4 and met5
     - 330 (both clocks)
     -
     -

The derated latency spans 3.44 ns (early, at the depth table's clk0) to 4.58 ns (late, at gain bank 1's clk1). Part of that span is the gap between the late derate (1.1235) and the early one (0.95). The late latency is 0.08 ns over the 4.5 ns insertion target at the slow corner with derates, and under it without them. ``report_clock_skew`` prints 3.12 ns for core_clk (``runs/cts-clocks.txt``), because it takes the clock pins of the unit clock gates as capture pins. That figure is the clock-gating check, not the register skew. The skew between register pairs on the routed design was not read.

Open
----

- The global router dropped the wide rule on some trunk nets to relieve congestion, so not all trunk wire is at double width. The share was not measured.
- The trunks from the root to the unit gates are ungated, against the architecture's aim of gating above the trunks.
- The memories' clock pins were balanced by the tree builder with their internal clock delay counted. Their pin latencies were not compared with the registers' one by one.
