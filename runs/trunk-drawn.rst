Drawn trunk
===========

Every earlier attempt on the trunk report left the trunk's geometry to the router: the builder's tree, a buffer and an inverter trunk, rule and capacity settings, trunks routed first, widening after routing and the split memory arrangement. These runs draw the trunk instead, on planned met5 positions and met4 columns, before the signals are routed, as the floorplan document's section Drawn trunk describes. None was kept, and the release keeps run part-widen's layout.

Every run started from run part-widen's tree stage database, so the clock tree's cells and places are the release's, and ran in a scratch worktree at 7 or 8 threads with ``TRUNK_DRAWN=1``. Runs drawn-comb and drawn-grid only drew the trunk in a session of their own. The others ran the route and ECO stages and the clock target script at the slow and typical corners, and the trunk report with the measured spacing (runs drawn-noeco on, read again on drawn-noeco's final DEF where the run used the earlier report). Slacks are the flow's own at the slow corner with the grade's derates. No drawn run reached sign-off, GDS, the fast corner or shift mode.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - drawn-comb
     - one met5 spine per net at the wide position nearest its pins' median height, with a met4 drop from every pin, longest nets first; then with every pin's stack reserved first
     - 463 of 694 trunk nets drawn, then 418: a drop cannot cross a memory, and the nets drawn first ran their drops over later nets' pins
   * - drawn-grid
     - a cheapest-path search on the grid of 241 met5 positions and met4 columns 0.46 um apart, pin by pin; nets within 12 um left to the router (257); four passes with the failed nets first
     - 348 of 437 long nets drawn, 305 once a net's own runs keep other columns of the net clear of notches
   * - drawn-route
     - route and ECO stages with the drawn trunk held as special wiring and written back after routing
     - a first try left 5,413 router faults, nearly all blockage against the net's own metal; with the blockages kept off it, the router left 114, 75 of them met3 notches between a stack's two patches; the ECO stage's repair rounds routed 240 of 305 drawn nets again; antenna repair hung gates on drawn nets, whose pins the router could not reach (7 open nets, so extraction stopped until they were taken off)
   * - drawn-halo
     - blockages kept off the net's own metal, one patch over a stack and its jog, ECO stage without repair rounds
     - 14 met4 faults in the router, every met3 patch lost in the write-back (design review row 59), setup -0.730 ns
   * - drawn-noeco
     - patches hung on a point of the wire that they cover
     - every drawn net as drawn after routing and the ECO stage; setup -0.735 ns, TNS -52.7 ns; clock slew 0.404 ns (8 pins over), skew 0.607 ns, insertion 4.503 ns; trunk report 97.17% measured (58 boxes within the spacing, 14 beside the router's antenna jumpers on met5), 97.36% at double width
   * - drawn-held
     - ECO repair rounds with the drawn trunk held as special wiring, on drawn-noeco's routed design
     - -0.196 and -0.154 ns after rounds 1 and 2; stopped by hand to free the cores
   * - drawn-widen
     - 12 stack candidates and 3 positions of reach a pin, trunk widening on the nets that the router drew
     - 307 of 437 drawn; 15 met4 faults in the router, so the widening refused the routed design and the ECO stage stopped
   * - drawn-notch
     - a patch between a shared via's pad and the net's run two columns over, blockages beside met5 runs
     - no met4 fault; the met5 blockages reached 0.3 um into the runs on the next position (366 faults, blockage against metal, gone with the blockages); setup -0.412 ns after the rounds; trunk report 98.43% measured, 0 boxes within the spacing; clock slew 0.436 ns (11 pins over), skew 0.561 ns, insertion 4.482 ns
   * - drawn-skew
     - the trunk drawn after the clock skew step and before the second global route
     - 303 of 440 long nets drawn; setup -0.112 ns, TNS -0.292 ns, hold +0.138 ns; trunk report 98.68% measured, 0 boxes; clock slew 0.496 ns (10 pins over, all on the free tap's unit driver nets that the router drew, at antenna gates and delay buffers), skew 0.600 ns, insertion 4.457 ns
   * - drawn-skew-2
     - met5 blockages ending 10 nm short of the next position
     - the router reported 447 met5 spacing faults between blockage and runs (gone with the blockages, none before the widening); setup -0.028 ns, hold +0.131 ns; trunk report 98.63%; clock slew 0.459 ns (20 pins over), skew 0.590 ns, insertion 4.448 ns
   * - drawn-slew
     - drawn-skew's routed design, with the ECO stage's clock slew repair on the trunk nets that the router drew (4 twins, 4 relays)
     - setup -0.044 ns; clock slew 0.393 ns (no pin over), skew 0.672 ns, insertion 4.533 ns; trunk report 98.29% (1 box within the spacing), since the repair's nets were routed after the rest
   * - drawn-final
     - commit ``d0ef2e4`` as it stands (the release commit differs only by a settings comment), from the tree stage on: drawn after the skew step, notch patches, met5 blockages clear of other drawn runs and the straps, clock slew repair on the router's trunk nets
     - 303 of 440 long nets drawn; 4 blockage faults in the router, none after; setup +0.008 ns, hold +0.131 ns in the flow; clock slew 0.395 ns (no pin over), skew 0.689 ns, insertion 4.548 ns; trunk report 98.39% measured, 5 boxes within the spacing; 24 drawn nets over met4's antenna ratio

Figures
-------

.. image:: trunk-drawn.png
   :width: 100%

The picture shows run drawn-final's final layout, with the cells coloured by unit and the trunk in white, drawn by ``scripts/unit_picture.py`` from its final DEF. The long straight met5 runs and met4 columns are the drawn nets, and the trunk nets that the router drew lie among them.


.. list-table::
   :header-rows: 1

   * - 
     - part-widen (release 1.4)
     - drawn-skew
     - drawn-final
   * - Long trunk nets drawn
     - none
     - 303 of 440
     - 303 of 440
   * - Second global route, edges over capacity (tracks)
     - 1,827 (2,176)
     - 2,028 (2,545)
     - 2,028 (2,545)
   * - Router faults after routing
     - 0
     - 0 once the blockages are gone
     - 0 once the blockages are gone
   * - Antenna violations after routing (all on drawn nets)
     - 0
     - 24
     - 24
   * - Setup, hold at the ECO stage's end (ns)
     - -0.040, +0.144 (sign-off +0.179)
     - -0.112, +0.138
     - +0.008, +0.131
   * - Clock slew, skew, insertion at the slow corner (ns)
     - 0.372, 0.559, 4.411
     - 0.496, 0.600, 4.457
     - 0.395, 0.689, 4.548
   * - Trunk report outside pin access, measured spacing
     - 98.00% (29 boxes within the spacing)
     - 98.68% (0 boxes)
     - 98.39% (5 boxes)

Cause
-----

The drawn nets themselves are wide and spaced everywhere outside pin access, and the report's narrow wire lies on the nets left to the router: about 137 long nets that find no tree on the grid, among them the root, the heads, some branches and most unit drivers. They fail where several trunk cells stand side by side at a unit gate, so that the stacks of their pins take every free column there, and where a net's pins lie on both sides of memories. Without the ECO stage's clock slew repair, the free tap's unit drivers, which the router drew over 850 to 1,120 um, miss the slew limit. With it, their relays make the tap later and the skew and insertion delay miss, and the repair's nets are routed narrow after the rest. The drawn met4 under a gate also breaks met4's side-area antenna ratio on 17 to 24 nets, since a long column can join a gate before met5 joins the driver. A search that reaches every pin along met5 bounds that met4 to the pin's own drop. Its first try ran for 35 minutes without ending and was stopped, and a second, with every search cut off after 300,000 steps, drew only 163 to 174 of the 440 long nets in passes of about 8 minutes on drawn-final's plan (search alone, not routed), so it was not kept.

So the drawn form gave the best routed trunk figure so far, 98.68% with double spacing measured (run drawn-skew), but none of its runs met the clock targets, setup and the antenna rule together, and none is the release's. What it would take is in the design review (rows 59 to 70): the trunk cells placed with room for their stacks, or a shared spine per channel, so that every long net is drawn; the slew relays and twins and the skew step's delay buffers made at the tree stage on the drawn wire; and a bound on each gate's met4 before met5.

The commit after release 1.5 that removes exactly the stage's own blockages, in place of every met4 and met5 blockage, gave drawn-final's final DEF again from the tree stage on (same sha256).

Not run: sign-off, GDS, DRC and LVS of a drawn layout, the fast corner and shift mode, the idle ratio, scan and equivalence on a drawn layout.

Not done from the plan: a count of the trunk runs that each channel and strap gap needs against the positions there, made before drawing; trunk cells placed by the tree stage with their pins under free columns and a halo for the stacks; a tree below each tap of one level of leaf buffers in place of the builder's levels (the grid draws the builder's levels as they are); and timing of the drawn wire at the tree stage. The drawing runs in the route stage, and the drawn wire is timed by extraction in the ECO stage only, since the estimates of the route stage see held nets without wire.
