Routed designs
==============

Run route-final is the flow of route-first with two steps changed. After the repairs at global route the cells are legalised once, without closing the channels, and the ECO reads its extracted parasitics through a SPEF file. It places and builds the trees exactly as place-padded and cts-final did (the same figures came out). Run route-ports then added port buffers and repair margins after the sign-off run below, and is the flow as it now stands. Its DEF is ``build/eru/final.def``, which ``flow/gds.py`` merges into ``build/eru/final.gds``, and its pictures are ``build/eru/final.png`` (``make picture-final``) and ``runs/eru-layout.png`` (``make readme-picture``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-first
     - route-final
   * - Setup WNS, TNS at global route (ns)
     - -1.393, -54.5
     - -1.362, -44.8
   * - Hold WNS at global route (ns)
     - +0.066
     - -0.210
   * - Global route overflow against the adjusted capacity (tracks)
     - 5,671
     - 5,673
   * - Global route overflow against the real capacity
     - none
     - none
   * - Detailed route violations
     - 0
     - 0
   * - Antenna violations after detailed routing
     - 0
     - 0
   * - Wire, of which on met5 (um)
     - 5,956,027, 3,624
     - 5,898,005, 2,536
   * - Setup WNS, TNS after the ECO (ns)
     - -1.118, -7.3
     - -1.000, -6.5
   * - Hold WNS after the ECO (ns)
     - +0.056
     - +0.076
   * - Slew and capacitance misses after the ECO
     - 150
     - 44, all on clock pins

Failing paths
-------------

Every path that still misses setup (``runs/route-final-paths.txt``) starts at the second stage of the core reset synchroniser and ends at the enable of a unit clock gate in the scorer: the scorer's own gate (-1.00 ns) and the gates of the four lanes (-0.60 to -0.86 ns). The synchroniser sits on the ungated branch of core_clk, which the tree delays to match the gated trees, so its clock arrives about 2.7 ns after the clock of the gates it enables, and the enable then crosses the die to the east. The ECO's routed repair could not shorten these paths. They need a change of the tree or of placement, such as an earlier clock for the synchroniser or a copy of its last stage beside the scorer, and that was not tried.

The 44 slew misses (``runs/route-final-limits.txt``) are all on the clock network, against the 0.40 ns clock limit, with the worst at 0.57 ns. They lie in the corrector's gated tree and at fe_clk leaf buffers. Antenna repair put load gates (``antload``) on some of these clock nets, which adds to their load.

What route-final did not meet
-----------------------------

- Setup misses by 1.000 ns at the slow corner, against the aim of -0.48 ns or better.
- The clock slew target of 0.40 ns is missed after routing (0.57 ns).
- The global router dropped the wide rule on 15 trunk nets to relieve congestion, and 764 um of rule wire was written as taper near pins. The share of trunk wire at double width on met4 and met5 was not measured.
- The overflow target of zero at placement was not reached against the adjusted capacity. No gcell edge was over the real capacity at any global route, and detailed routing ended with no violation.
- The final GDS was not run through DRC or LVS here.

Sign-off on route-final
-----------------------

The layout groups of the sign-off command were run on this run's DEF (``runs/route-final-signoff.txt``). Placement, grid, antenna, macros and routing passed, and slack, electrical and clocks failed:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Cause
   * - grid
     - passed, 7 of 7
     - the 29 met4 strap ends without a via to met5 do not break the grid
   * - antenna
     - passed, with the memories' inputs not checked
     - the kit's memory LEF has no gate area. ``flow/sram_lef.py`` now writes copies with it, which ``signoff/eru.toml`` names. They were not yet read by a sign-off run.
   * - slack
     - failed, 41 of 45
     - functional setup -1.119 ns (the reset synchroniser to the scorer's gate enable, 17 endpoints). In shift mode, recovery -7.85 ns from ``fe_rst_n``, setup -5.71 ns from ``core_rst_n`` and hold -0.489 ns from ``scan_en``. The flow repairs against the functional constraints only, so the shift mode was never repaired.
   * - electrical
     - failed, 12 of 19
     - 550 pins over the 0.75 ns slew limit at the slow corner (worst 1.494 ns), against 44 in the flow's own extraction. 14 ``in_data`` ports meet logic with no buffer, because placement never buffered the ports.
   * - clocks
     - failed, 14 of 16
     - clock slew at the typical corner up to 219.75 ps against 150 ps at 13,411 of 17,120 register clock pins. The tree aims at 0.3 ns at the slow corner, which is too slow for this limit.

Run route-ports
---------------

Run route-ports answers two of the sign-off failures of route-final. Placement now buffers every port (``buffer_ports``) before the first repair, and the repair of slew and capacitance at global route keeps margins of 30% and 20%, for the wire that detailed routing and the sign-off extraction add. The other settings are those of route-final.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-final
     - route-ports
   * - Setup WNS at placement (ns), overflow at placement (tracks)
     - +0.260, 2,056
     - +0.214, 2,439
   * - Open logic region utilisation
     - 58.4%
     - 58.2%
   * - core_clk latency and skew, tree builder (ns)
     - 3.47 to 3.78, 0.31
     - 3.93 to 4.49, 0.56
   * - Worst clock slew after the tree (ns)
     - 0.336
     - 0.318
   * - Setup and hold WNS after the tree (ns)
     - -0.118, +0.100
     - +0.130, +0.100
   * - Setup WNS, TNS and hold WNS at global route (ns)
     - -1.362, -44.8, -0.210
     - -2.675, -87.3, -0.030
   * - Global route overflow against the adjusted capacity (tracks)
     - 5,673
     - 3,795
   * - Detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - Setup WNS, TNS after the ECO (ns)
     - -1.000, -6.5
     - -1.551, -8.2
   * - Hold WNS after the ECO (ns)
     - +0.076
     - +0.130
   * - Slew misses after the ECO (flow extraction)
     - 44, all on clock pins
     - 82, all on clock pins (worst 0.76 ns at fe_clk leaf buffers)

The failing setup paths are the same five as in route-final, from the core reset synchroniser to the scorer's gate enables, now 1.19 to 1.55 ns short. The sign-off command was not run on route-ports, so its effect on the port buffers and the 550 slew misses of the sign-off extraction is not known.

Run cts-slew
------------

Run cts-slew asked the tree builder for 0.2 ns of clock slew in place of 0.3 ns, to approach the sign-off limit of 150 ps at the typical corner. The tree's worst register slew fell to 0.253 ns, but core_clk's latency rose to 4.22 to 5.07 ns and its skew to 0.85 ns, past the 4.5 ns and 0.6 ns targets, and setup after the tree was -0.594 ns. The run was stopped in routing, and the aim went back to 0.3 ns.

Open
----

- Setup misses by 1.551 ns at the slow corner in route-ports, against the aim of -0.48 ns or better. The misses are the clock-gate enables fed by the core reset synchroniser, which need an earlier clock for the synchroniser or a copy of its last stage beside the scorer.
- The shift mode is not repaired by the flow. Sign-off found recovery, setup and hold misses in it on route-final.
- Clock slew: 0.40 ns at the slow corner is missed after routing, and sign-off's 150 ps at the typical corner is missed at most register clock pins. A tighter aim costs the latency and skew targets (run cts-slew).
- The wide rule was dropped by the global router on 11 trunk nets in route-ports, and the share of trunk wire at double width on met4 and met5 was not measured.
- The memory LEF copies with the gate area were made after the sign-off run, and were not yet read by it.
- No DRC or LVS run was made on the GDS.
