Designed clock trees
====================

Runs designed-trunk, root-east, own-leaves and gate-copies tried a designed ``core_clk`` tree in place of the tree builder's. The first three were judged at the tree stage on placement estimates, and gate-copies was also routed. All were timed at the slow corner with the grade's derates. Each used the netlist and placement flow of run trunk-met5, and run root-east was placed again with the clock pin moved. The plan and its budget are in the floorplan document (Clock tree plan). ``clock-tree-stages.txt`` holds the planned buffers and the stage reports of the first three.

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

The clock tree stage of commit ``65d9459`` also built the leaf trees itself: it grouped each level's loads under buffers at the groups' centres, the leaf level for a 0.20 ns slew at the registers and the levels above for a 0.35 ns slew on wide wire, until one buffer drove the unit. A group of far loads that a macro's channel kept apart is joined pairwise. The trees came out 3 to 10 levels deep, the latest sink at 9.111 ns and the spread 4.990 ns, and setup at the tree stage ended at -2.668 ns. Their slews reached 1.508 ns at the output of an ungated tap and 1.255 ns at the staging gate, far over the limit, and their cause was not traced.

Run gate-copies
---------------

After the design review of the plan (design review rows 23 to 28) found that splitting only the memories would leave the splitter, the scorer and the strip's ungated registers over 4.5 ns, the clock tree stage of commit ``a603594`` split every unit's sinks into groups whose box is at most 900 um across (width plus height), joined groups of under 60 registers without a memory to a near group, and gave each group a copy of the unit's gate, with the unit's enable and test inputs, at the group's centre. The ungated registers were grouped the same way under taps. The 64 taps came under 24 branch buffers, each driven by its own chain of three steps from a root buffer at the pin. After the builder's leaf trees, each tap whose sinks saw the edge early was brought up to the latest by clock buffers ahead of it (``clkbuf_4``, 0.35 ns a step). This run was routed, and ``scripts/clock_targets.tcl`` read it at the slow corner in the functional mode::

  clock_slew_func_ss_100C_1v60_ns 0.707
  clock_pins_over_slew_func_ss_100C_1v60 71
  core_clk_skew_func_ss_100C_1v60_ns 1.864
  core_clk_insertion_max_func_ss_100C_1v60_ns 6.274
  Over the slew limit: 0.707 ns clock_root_22_027588/A

At the tree stage the sinks spread 0.915 ns and the latest came at 5.026 ns, and the stage's own repairs widened that to 1.152 ns. The 71 pins over the slew limit are the inputs of the 24 root buffers, which the port's driver cannot drive at 0.40 ns. The routed ECO ended at -0.968 ns of setup slack, on a path inside lane 3 whose launch and capture registers sit under different copies of the lane's gate::

   5.63    5.63   clock network delay (propagated)    launch, u_scorer.u_lane[3].geometric_4[2]
   4.47   14.09   clock network delay (propagated)    capture, u_scorer.u_lane[3].g_low[36]
  -0.97   slack (VIOLATED)

The two clock paths part at the root. With the grade's late cell derate of 1.1235 against the early derate of 0.95, a clock path that two registers do not share costs about 15% of its length in setup slack, so registers that exchange data must share their tree until late. The builder's tree does that, and a tree of many separate branches from the root does not.

Run gates-centred
-----------------

The builder's own tree was also built with each unit gate first moved to the centre of its sinks, as the designed runs place them, and nothing else changed. Its latest sink came at 5.72 ns at the tree stage (the corrector's gain memory 6), against 4.98 ns with the gates where placement puts them, so the gates stay there. The flow of this run was not committed: it is the clock tree stage of commit ``ad80146`` with the gate placement of run designed-trunk.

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
   * - gates-centred
     - 5.72
     - not read
     - -0.026
   * - gate-copies, routed
     - 6.274 (5.026 at the tree stage)
     - 1.864 (0.915 at the tree stage)
     - -0.968 after the ECO

None of the four reached the builder's tree, which the flow keeps (commits ``6abf7a9`` and ``ad80146`` returned the stage to it). Only run gate-copies was routed, so the other figures are estimates at the tree stage, and the trunk report and the sign-off checks were run on none of them. Two causes stand. With the corrector's and staging's memories up to 1.5 mm from their registers, no tree below a single gate comes within the plan's three leaf levels. Splitting a unit under several gates shortens its leaf trees but parts the clock paths of registers that exchange data, and the aged late derate makes that cost more than the skew it saves.
