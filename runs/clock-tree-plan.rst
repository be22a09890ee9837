Designed clock trees
====================

Runs designed-trunk, root-east and own-leaves tried a designed ``core_clk`` tree in place of the tree builder's, and were judged at the tree stage on placement estimates, at the slow corner with the grade's derates. Each used the netlist and placement of run trunk-met5. The plan and its budget are in the floorplan document (Clock tree plan). ``clock-tree-stages.txt`` holds the planned buffers and the stage reports of all three.

Run designed-trunk
------------------

The clock tree stage of commit ``9618891`` moved each unit gate to the centre of its registers, gave the 506 ungated registers two taps of their own, and grouped the twelve taps under four branch buffers. Each branch was driven from a root buffer at the pin by a chain of three equal steps, east along the south rows and then north, and every trunk buffer was sized for its estimated wide-wire load. The builder then built only the leaf trees below the gates and taps.

The trunk met its plan within 10%. The gates' clock pins saw the edge at 2.13 to 2.39 ns, the pin's driver (0.16 ns) included, and each chain step took 0.44 to 0.55 ns against 0.57 to 0.64 ns planned, since the placement estimate reads less wire than the planned 0.22 fF/um. The leaf trees did not::

  tap                                           sinks      min     mean      max leaf_mean
  u_corrector.u_gate.u_gate                      1676    6.185    6.193    6.505    3.572
  u_formatter.u_gate.u_gate                       617    3.942    3.948    3.954    1.137
  u_staging.u_gate.u_gate                         889    6.079    6.184    6.208    3.316
  free_tap_027485                                 343    5.426    5.431    5.447    2.980
  all core_clk sinks below taps: 16105, latest 6.505 ns, earliest 3.942 ns, spread 2.563 ns

The builder balances each leaf tree to its farthest sink. The corrector's nine memories lie across the west half, up to 1.5 mm from the corrector's registers in the strip, and the staging's five memories lie round the array, so every register of those units waits for the memories' branch. The tree stage's timing, with its repairs, ended at -1.093 ns of setup slack.

Run root-east
-------------

A root elsewhere is an attempt of another kind: the same stage with the ``core_clk`` pin moved along the south edge to x = 2640 um, where the longest way from the pin to a gate falls from 2.9 to 2.1 mm (``CLOCK_ROOT_X=2640``). The east branches shortened, but the corrector's did not, and its leaf tree set the latest sink again: 6.423 ns, spread 2.762 ns. Setup at the tree stage ended at -0.252 ns.

Run own-leaves
--------------

The clock tree stage of commit ``65d9459`` also built the leaf trees itself: it grouped each level's loads under buffers at the groups' centres, the leaf level for a 0.20 ns slew at the registers and the levels above for a 0.35 ns slew on wide wire, until one buffer drove the unit. A group of far loads that a macro's channel kept apart is joined pairwise. The trees came out 3 to 10 levels deep, the latest sink at 9.111 ns and the spread 4.990 ns, and setup at the tree stage ended at -2.668 ns.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Latest sink at the tree stage (ns)
     - Spread (ns)
     - Setup WNS at the tree stage (ns)
   * - trunk-met5, the builder's tree
     - 4.98
     - not read at this stage
     - +0.189
   * - designed-trunk
     - 6.505
     - 2.563
     - -1.093
   * - root-east
     - 6.423
     - 2.762
     - -0.252
   * - own-leaves
     - 9.111
     - 4.990
     - -2.668

None of the three reached the builder's tree, which the flow keeps (commit ``6abf7a9`` returned the stage to it). None was routed, so their figures are estimates at the tree stage, and the trunk report and the sign-off checks were not run on them. The cause that the runs share is the spread of the units that one gate clocks: with the corrector's and staging's memories up to 1.5 mm from their registers, no tree below a single gate comes within the plan's three leaf levels. The next step is one gate for each group of memories, which the specification and its design review must take up first.
