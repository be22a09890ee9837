Signal layers and the scan enable of the clock gates
====================================================

These runs built the first layouts of the RTL whose unit clock gates take their test enable from ``scan_en`` (commit ``1ed772b``), kept the signal nets off met5, and then held the outline at the specification's goal and mended the clock targets that the new placement missed. The floorplan check had counted signal wire on met5 on the placed DEF, which has no wire, so it passed every layout. ``make routed-layers`` now counts it on the final DEF.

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
   * - wide-outline
     - ``make signoff`` from a clean checkout of commit ``e6c0032``, which rebuilt signal-layers' final DEF
     - SIGNOFF FAIL on two checks: the die is 3104.52 x 2221.44 um (6,896,500 um2) against the goal of 6,890,102 um2, since the netlist sized its own outline, and the fe_clk reset synchroniser's clock pins read 150.63 ps at the typical corner against 150 ps, 450 um from their leaf buffer; the clock target script read a skew of 0.937 ns and an insertion delay of 4.616 ns at the slow corner, after the clock skew step's 27 moves
   * - frozen-outline
     - the outline held at the goal, the skew step's removals bounded, and the far leaf buffer moved beside its loads
     - the outline is 3105.44 x 2218.72 um again, and the skew step found no missing path at global route (setup +0.126 ns before the second global route, -0.035 ns after it), so it made no move; the moved leaf buffer left the trunk net ahead of it at 0.508 ns of slew, and skew read 0.692 ns and insertion 4.702 ns
   * - leaf-relay
     - a relay beside the leaf buffer's loads in place of the move (commit ``950f8fe``)
     - clock pin slew 0.389 ns, skew 0.622 ns, insertion 4.620 ns at the slow corner (the late sinks are the ingress FIFO's core_clk registers); setup +0.034 ns in the flow
   * - late-taps
     - one delay buffer taken off each tap whose sinks the layout tool reads after 4.45 ns, in the ECO stage (commit ``8de60bc``)
     - 57 buffers off; clock pin slew 0.388 ns, insertion 4.429 ns, skew 0.654 ns at the slow corner; setup +0.095 ns in the flow

Run antenna-buffer shows the risk of routing a long net again in a crowded die. Run antenna-diodes routes only the nets that the router took to met5 by itself, which was one at each stage. On its final DEF sign-off's slack, electrical, antenna and routing checks pass, with setup +0.067 ns at the slow corner in functional mode and +0.769 ns in shift mode, and hold +0.129 ns at the fast corner.

The whole sign-off of run signal-layers (run wide-outline) then found the outline over the goal. The previous releases' netlist had sized exactly the goal's outline, and the new one sized a larger one, whose placement missed setup by 0.7 ns at the first global route and made the clock skew step spread the sinks. Held at the goal, the placement met setup there. The clock tree that the tree stage padded to a mean arrival came out later after routing on this placement: the tree stage estimated the latest sink at 4.337 ns, and the routed design put most taps over 4.45 ns as the layout tool reads it. Run late-taps, the release's layout, takes a delay buffer off those taps and meets the insertion delay, but the taps without a buffer to spare and those under the aim stay where they were, so the skew misses by 0.054 ns. A removal bounded by the earliest sink, as in the skew step, was not tried for lack of time.

Not run
-------

The drawn form of the trunk (``TRUNK_DRAWN=1``) was not rebuilt with these changes. Its diodes could now land on a drawn net after the write-back, which its shape check in the ECO stage would report as a change.
