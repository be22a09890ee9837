Signal layers and the scan enable of the clock gates
====================================================

These runs built the first layout of the RTL whose unit clock gates take their test enable from ``scan_en`` (commit ``1ed772b``), and kept the signal nets off met5. The floorplan check had counted signal wire on met5 on the placed DEF, which has no wire, so it passed every layout. ``make routed-layers`` now counts it on the final DEF.

Every run started from synthesis of that RTL, 86,767 cells, and ran at 7 or 8 threads. Slacks are the flow's own at the slow corner with the grade's derates, unless sign-off is named. Runs base-scan to signal-hold measured the signal wire above met4 on the route stage's DEF and on the final DEF with ``scripts/check_layers.tcl``.

Cause
-----

On run base-scan, the previous flow with the new RTL, the route stage left 94 signal nets with wire or vias on met5, 398 um in all. Most carry two 1.6 um met5 pieces between met4 vias. They are the detailed router's antenna bridges: it reported 972 antenna violations after routing and cured them with 998 bridges, each onto the layer above the long wire, which for met4 is met5. A few nets, such as one splitter register's input, ran 90 to 180 um on met5 in several hops. The ECO stage's routed repair cures the violations of each round the same way.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - base-scan
     - the flow of release 1.5 with the new RTL, to the route stage
     - 94 signal nets above met4 at the route stage (398.1 um)
   * - signal-hold
     - every net but the supply and the trunks held to met1 to met4 in global and detailed routing
     - 102 nets at the route stage (265.5 um), 51 on the final DEF (90.3 um); the hold does not bind the bridges; setup +0.010 ns
   * - signal-reroute
     - after detailed routing, the nets above met4 routed again, and the antenna rule mended with diodes alone
     - 102 nets routed again, 601 diodes, 0 nets above met4, but two memory chip selects at the end of 500 um of met4 stay over met4's antenna ratio (diodes cannot mend them); setup -0.085 ns, sign-off setup +0.021 ns
   * - antenna-buffer
     - a buffer beside a pin that diodes leave in violation
     - 0 nets and 0 violations at the route stage; one routed again net into a gain bank's read path went round by about 2 mm, and its repeaters landed 600 um east; setup -0.227 ns, sign-off setup -0.396 ns
   * - gr-diodes
     - diodes for every violation at global route, before detailed routing
     - 1,457 diodes, and the detailed router still found 793 violations and bridged 125 nets onto met5; stopped after the route stage
   * - antenna-diodes
     - the detailed router without its antenna cure, diodes for its violations, buffers where they fail, and the few nets above met4 routed again; the ECO stage's repair left as it was, and the same cure after it
     - route stage: 1 net above met4, 972 violations, 2,143 diodes and 5 buffers, then 0 and 0; ECO stage: 1 net routed again, 0 nets and 0 violations; setup -0.033 ns, hold +0.056 ns in the flow
   * - antenna-diodes-eco
     - as antenna-diodes, with the ECO stage's repair also run without the antenna cure
     - every repair round undone, since each left 20 to 84 antenna violations that the repair counts against the round; stopped after two rounds
   * - signal-layers
     - antenna-diodes as committed (commit ``e6c0032``), at 8 threads
     - the same final DEF as antenna-diodes at 7 threads; 0 signal nets above met4; 2,264 diodes and 5 antenna buffers

Run antenna-buffer shows the risk of routing a long net again in a crowded die. Run antenna-diodes routes only the nets that the router took to met5 by itself, which was one at each stage. On its final DEF sign-off's slack, electrical, antenna and routing checks pass, with setup +0.067 ns at the slow corner in functional mode and +0.769 ns in shift mode, and hold +0.129 ns at the fast corner. The whole sign-off of this layout is run release-1.6 (``release.rst``).

Not run
-------

The drawn form of the trunk (``TRUNK_DRAWN=1``) was not rebuilt with these changes. Its diodes could now land on a drawn net after the write-back, which its shape check in the ECO stage would report as a change.
