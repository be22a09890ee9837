Memory arrangement
==================

The runs of the inverter trunk pointed to a new arrangement of the memories inside the frozen outline: each unit's memories beside the registers that read them. These runs built one such arrangement, the split arrangement, and routed it. None was kept, and the release keeps the bank arrangement of run part-widen (release 1.4).

The arrangement
---------------

In the bank arrangement the eight gain banks of the corrector stand in two columns of four at the west edge, and the corrector strip lies east of both, between the east column and the table array (the depth table and the five staging memories). The west column's banks are then up to 1,400 um from the strip. Their data pins lie on the bottom face, and in the west column the nearest of them is 880 um from the strip.

In the split arrangement the strip lies between the two columns, each bank's port 0 face (address, select, write enable and ``clk0``) faces it, and every bank's data pins lie 115 to 530 um from that face, within 570 um of the strip's edge. The outline, the strip's width, the table array and the open region east of it stay where they are: the east column moves 179.9 um east, into the space that the strip and its channel held. Depth table and staging then lie beyond the east column, about 720 um further from the strip, and the strip reaches them through the band between the east column's middle rows (246 um between gain banks 4 and 0) and the channels between its rows.

The flow takes it as ``MEMORY_ARRANGEMENT=split`` (``flow/settings.tcl``; the default, ``banks``, rebuilds release 1.4's final DEF). Runs mem-split to mem-split-pin ran in a scratch worktree at 8 threads on the netlist of release 1.4, from the floorplan on, with the arrangement written by hand, and the other changes of the table below as scratch edits of the stages. Run mem-split-repro ran the setting as commit ``c4fe71f`` holds it, and its floorplan, placement and tree stage DEFs are byte for byte those of run mem-split.

Runs
----

Release 1.4's figures are those of run part-widen. Slacks are the flow's own, at the slow corner with the grade's derates (sign-off read part-widen's setup at +0.179 ns where the ECO stage ended at -0.040 ns); the clock targets are those of the clock target script at the slow corner (``ss_100C_1v60``) and, in brackets, at the typical one. Each routed run got the trunk report and the clock target script.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Global route WNS (ns)
     - ECO WNS, TNS (ns)
     - Trunk report
     - Clock slew, skew, insertion max (ns)
   * - part-widen (release 1.4)
     - bank arrangement
     - +0.296
     - -0.073
     - -0.040, -0.080
     - 98.02%
     - 0.372, 0.559, 4.411 (0.225, 0.265, 2.287)
   * - mem-split
     - split arrangement
     - +0.488
     - failed
     - not run
     - not run
     - not run
   * - mem-split-band
     - mem-split, route stage with a region cut of 0.15 on met1 and met2 and 0.0 on met3 over the band
     - +0.488
     - -0.554
     - -0.104, -1.735
     - 98.60%
     - 0.704, 0.676, 4.801 (0.417, 0.327, 2.462)
   * - mem-split-channel
     - mem-split-band, the band's open region made a channel (partial blockage at density 0)
     - +0.297
     - -1.981
     - -0.505, -14.943
     - 97.51%
     - 0.461, 1.187, 5.235 (0.291, 0.597, 2.694)
   * - mem-split-pin
     - mem-split-band, ``core_clk`` held at release 1.4's pin place (x = 1560.55 um)
     - +0.239
     - -2.357
     - stopped
     - not run
     - not run
   * - mem-split-repro
     - mem-split-band's region cut on the band's box as computed from the banks (0.24 um wider)
     - +0.488
     - failed
     - not run
     - not run
     - not run

Run mem-split
~~~~~~~~~~~~~

Placement met timing with more slack than the bank arrangement (+0.488 against +0.296 ns), and the tree stage ended at +0.206 ns. The placement's probe global route overflowed 6,809 tracks on the adjusted capacity (1,358 on part-widen), and its tightest spot, at 169% of what detailed routing can fill, was the depth table's south-west corner (1683.6, 828.0 um), where its port 0 pins face the channel down the east column. The route stage's second global route stopped: 1,049 nets must cross the edge of the area from (966.0, 979.8) to (1690.5, 1235.1) um, the band between banks 4 and 0, and the router counted 938 tracks across it. The nets are the strip's to the depth table and staging, and the splitter's, whose cells the placer put in that band.

Run mem-split-band
~~~~~~~~~~~~~~~~~~

The route stage, from mem-split's tree stage, set a region adjustment of 0.15 on met1 and met2 and 0.0 on met3 over the band and its two channels (923.0 to 1686.3 um by 987.5 to 1233.3 um). It was meant to give the band more room, but the command takes a further share of capacity away on top of the layer's own adjustment (run mem-split-repro below). Global routing nevertheless passed and detailed routing ended with no violation, so the pass came from the first global route's different detours and the repairs after it, not from room in the band. It is the only split run that reached the trunk report and the clock targets with setup near met.

- Trunk report: 98.60% of the trunk wire outside pin access at double width and spacing (97.12% of all trunk wire), 1.76 mm narrow against 2.56 mm on part-widen. The met3 jogs fell from 1,138 to 249 um, and met5 and met4 taper rose from 664 to 963 um and from 156 to 444 um. Of the 1.76 mm, 0.82 mm lies in the 500 um square at x = 2,500 to 3,000 um, y = 500 to 1,000 um, where the lanes, the scorer and the precompute unit meet (a scratch classifier of the narrow pieces on the final DEF).
- Setup: -0.104 ns (TNS -1.735 ns) after the ECO stage's three repair rounds, against -0.040 ns (TNS -0.080 ns) on part-widen, from paths of ``out_ready`` into the formatter's output registers and inside lane 0 and lane 1 of the scorer, whose capture clocks are late (below).
- Clock targets at the slow corner: 13 tree pins over the 0.40 ns slew limit, the worst 0.704 ns on the splitter gate's output net; skew 0.676 ns; insertion delay 4.801 ns at most, 4.535 ns on average and 4.125 ns at least, 0.3 to 0.4 ns later than part-widen (4.411, 4.211 and 3.852 ns).

The stages of the latest sink, a register of scorer lane 2, against part-widen, from the clock target script's session on each final DEF:

.. list-table::
   :header-rows: 1

   * - Point
     - part-widen (ns)
     - mem-split-band (ns)
     - Cause
   * - ``core_clk`` pin
     - x = 1560.6 um
     - x = 1405.1 um
     - the floorplan places the pins after the macros and before any cell, and put it 155 um further west
   * - head inverter output
     - 0.819
     - 0.929
     - 91 um more wire to the step inverter, slew 0.32 against 0.19 ns
   * - lane 2 gate clock input
     - 1.452
     - 1.679
     - the head's later edge and slower slew through the step and branch inverters
   * - tap input
     - 2.960
     - 3.763
     - the tree stage planned lane 2 in 8 groups of span 600 um with a unit buffer beside the gate, which drives this tap 720 um away; on part-widen 7 groups of span 750 um, and the gate drove the tap's pad cells beside it
   * - register clock pin
     - 4.385
     - 4.801
     -

The splitter's gate stood in the channel between banks 6 and 4 (1276.2, 525.4 um) and drove 7 loads spread over the east band and the west edge of the south-east region, where part-widen's splitter gate drove 8 loads at 0.401 ns. The ECO stage's clock slew repair left that net as it was, and it stayed at 0.766 ns there.

Run mem-split-channel
~~~~~~~~~~~~~~~~~~~~~

The open region of the band between banks 4 and 0 (1047.5 to 1173.4 um high) was made a channel, as the floorplan makes the channels round the macros, so that only the strip's wires pass there. A hard blockage first stopped placement on the 1,151 well taps under it. The splitter then settled in the south-east region, but its gate stayed in the band (1540.3, 1056.3 um), and after the ECO stage paths inside the ingress unit, from the input FIFO's read pointers into the parser, missed by 0.505 ns; their cause was not analysed. Insertion delay and skew were worse than on mem-split-band.

Run mem-split-pin
~~~~~~~~~~~~~~~~~

With ``core_clk`` held where release 1.4 has it, placement and the tree stage ended at +0.239 and +0.211 ns. The route stage's repair on global-route parasitics left -1.508 ns ahead of the clock skew step, whose moves name missing paths at taps of staging and of scorer lanes 0 to 3, and its last global route read -2.357 ns; the ECO stage's repair rounds ended at -1.797 ns and the stage stopped on 2 router violations ahead of the trunk widening. The cause of the global route's loss was not analysed, and the run was not taken further.

Run mem-split-repro
~~~~~~~~~~~~~~~~~~~

The same region cut, computed from the banks' geometry (923.24 to 1686.34 um by 987.50 to 1233.36 um) in a form of the route stage that commit ``c4fe71f`` held as a setting, failed the second global route as run mem-split did: 1,045 nets must cross the band's edge, and the router counted 749 tracks across it, fewer than the 938 without the cut. The setting was taken out again (commit ``5a6d8e7``).

What the runs show
------------------

- The split arrangement shortens the corrector's bank wiring, and placement meets timing with more slack. But the strip then reaches the depth table and staging through one band and the channels between the east column's rows, about 1,050 nets across some 940 tracks, and the second global route failed there on runs mem-split and mem-split-repro. Run mem-split-band routed, but not from any room that its change gave the band.
- The trunk report improved on mem-split-band, mostly from the met3 jogs, which fell to a fifth. It stayed short of 100%: of the 1.76 mm left, 1.34 mm lies in the open logic region and 0.41 mm in channels, and the ten nets with the most of it are nets of the precompute unit, the scorer and its lanes, and the trunk inverters and free taps that feed them, in the east strip and the south-east region.
- The clock targets, met on part-widen, missed on every split run. The designed tree is placed by query from the unit and macro geometry, and on the split arrangement the clock pin, the lane placement and the splitter's spread moved its taps and gates. Closing them would need the tree stage's plan worked again for the new geometry, as the inverter trunk was for the bank arrangement.
- No split run met setup, the clock targets and the trunk report together, and none did better than release 1.4 on every target. The release keeps the bank arrangement.
