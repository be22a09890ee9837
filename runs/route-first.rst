First routed design
===================

Run route-first took the cts-final tree (``runs/cts-trees.rst``) through ``flow/route.tcl`` and ``flow/eco.tcl``. Routing gave the memories' inputs a gate area of 0.06 um2 each before global routing, because their LEF has no antenna values, and repaired antennas with a 30% ratio margin after the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow against the adjusted capacity
     - 5,671 tracks, none over the real capacity
   * - Setup WNS, TNS after global-route repair
     - -1.393 ns, -54.5 ns
   * - Hold WNS after global-route repair (fast corner)
     - +0.066 ns
   * - Antenna violations after global route, before and after repair
     - 585 nets, 0 (160 diodes, 73 repeaters)
   * - Detailed route violations
     - 0
   * - Antenna violations after detailed routing
     - 0
   * - Wire on met5 (signal and clock)
     - 3,624 um of 5,956,027 um
   * - Setup WNS, TNS on extracted wires after the ECO
     - -1.118 ns, -7.3 ns
   * - Hold WNS on extracted wires (fast corner)
     - +0.056 ns
   * - Slew and capacitance misses
     - 148 slew, 2 capacitance

The ECO ran three rounds of routed repair, and undid each one because it lost more total slack or hold than it gained.

Failing paths
-------------

The worst path (``runs/route-first-paths.txt``) runs from the second stage of the core reset synchroniser to the enable of the scorer's unit clock gate. It is a clock-gating check. The synchroniser's clock arrives at 4.6 ns, through a chain of single-fanout buffers that balance the ungated branch against the gated trees, while the gate's own clock arrives at 1.9 ns. The enable then crosses from the south of the die to the scorer in the east through 18 buffers, so it misses by 1.11 ns. The other gates of the scorer's lanes miss by 0.24 to 0.29 ns in the same way. The remaining misses, 0.14 to 0.48 ns, are in the splitter, the corrector's bank group register, the lanes' output registers and the parser's entry register, where routing added delay that the global-route estimate did not show.

The slew misses are on long nets of the corrector, up to 1.98 ns against the 0.75 ns limit, among them the write data of the gain banks (``din0``).

What was not met or not checked
-------------------------------

- Setup misses by 1.118 ns at the slow corner, far outside the 0.48 ns aim.
- 150 slew and capacitance misses remain.
- The global router dropped the wide rule on some trunk nets to relieve congestion, and 1,971 um of rule wire was written as taper near pins. The share of trunk wire at double width on met4 and met5 was not measured.
- The GDS was merged from this run's DEF by ``flow/gds.py`` as a test of the script (one top cell, vias on every via layer). It was not checked for DRC or LVS.

Run route-margins
-----------------

Run route-margins kept the unit clock gates at sdlclkp_4 with dont_touch (the repair of route-first had sized them down to sdlclkp_1 and sdlclkp_2), and asked for setup margins of 0.3 ns after the tree and 0.2 ns at global route and for slew and capacitance margins of 30% and 20% in the repairs. The placement came out different (WNS +0.206 ns, 2,179 tracks), and the tree had 0.74 ns of skew and latencies up to 4.29 ns. After detailed routing setup missed by 1.776 ns with 95 slew or capacitance misses and no routing violation. The ECO was stopped in its first round, and the flow was set back to the settings of route-first, which gave the better setup slack.
