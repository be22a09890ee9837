Inverter trunk with the channel registers kept
==============================================

These runs took up the inverter trunk of ``clock-tree-inverters.rst`` (the clock tree stage of commit ``547b86c``) and found why its leaf nets below the staging unit's far taps broke sign-off's clock-pin slew at the typical corner. Each started from the placement of run trunk-met5 and ran the clock tree, routing and ECO stages at 7 threads in a scratch worktree, then the clock target script at the slow and typical corners in the functional mode and the trunk report. Figures are at the slow corner with the grade's derates, and the insertion delay counts the pin's driver.

Cause
-----

Run clock-nets put up to 16 registers under one leaf buffer of the staging unit, spread over 1.1 mm, with 347 ps of slew at typical at their clock pins. The registers of a tap's group are close together when the taps are planned. They were not after the stage's legalisation::

  u_staging.read_row[3]             (2188,1534) -> (2721,1531)   535 um
  u_staging.read_issued_pointer[3]  (2170,1536) -> (1634,1536)   535 um
  u_staging.read_row[0]             (2268,1724) -> (2725,1727)   460 um

Legalisation moves out of the memory channels every cell that may not stand there. A cell may stand in a channel if it shares a net with a macro, and until the taps are made every register under the staging gate shares the gate's output net with the memories' clock pins. Once the taps split that net, about 30 staging registers that placement had put in the channels beside the memories they read became ordinary cells, and legalisation moved them up to 540 um, to the corrector strip or the east strip, after their groups had been chosen. The builder then drove each group from one leaf buffer. The release's builder tree never splits the gate's net before legalising, so its registers stay. This also answers why the memory arrangement seemed to be the cause: the far groups' long leaf nets came from registers moved away from the memories, not from the memories' places.

The stage now holds every cell that was allowed in a channel when the stage began. The designed clock cells also keep out of the macros and a 10 um halo only, where before they kept out of the channels too, which put a far tap of the staging unit across a macro from its group.

Runs
----

settled-channels
  The channel registers held, the taps kept out of the channels as before, and the builder's slew aim at 0.22 ns. The tree stage put the latest sink at 4.367 ns with a spread of 0.291 ns, and routing at 4.621 ns and 0.765 ns. The flow's final setup was -0.244 ns.

halo-keepout
  As settled-channels, with the designed cells kept out of the macros and a 10 um halo only. The tree stage put the latest sink at 4.312 ns, spread 0.307 ns, and routing at 4.385 ns, skew 0.444 ns, with 3 tree pins at 0.405 ns. Sign-off's slack, electrical and clock checks were run on it. The clock check passed, the typical-corner clock-pin slew included, and setup failed on paths inside lane 2 launched and captured under different taps of the lane::

    PASS  electrical   19 of 19 items passed, 328 s
    FAIL  slack        44 of 45 items passed, 329 s
            fail setup/func/ss_100C_1v60: -0.24664 ns (at least 0), u_scorer.u_lane[2].geometric_4[3]$_DFF_P_/Q to u_scorer.u_lane[2].g_low[36]$_DFF_P_/D; 17 of 42935 endpoints miss, by 2.263 ns in all
    PASS  clocks       16 of 16 items passed, 512 s

  The launching tap of that path had five delay buffers and the capturing one three, and the two clock paths part at the lane's gate, so the late and early derates act on 2 ns of unshared path. The tree stage read the path at +0.28 ns and global routing at -0.34 ns.

tree-margin
  As halo-keepout with a setup margin of 0.4 ns in the tree stage's repair. The tree stage read +0.391 ns and the ECO ended at -0.566 ns, so the margin at the tree stage does not reach these paths. Not kept.

skew-step
  As halo-keepout, with the clock skew step (``flow/clock_skew.tcl``) after the repairs at global route. For each pair of taps with a setup path between them that misses, it puts one more delay buffer ahead of the capturing tap, or takes one from the launching tap, and keeps the move if the total negative slack falls, hold stays at 0.04 ns or more ahead of the hold repair that follows, and the delayed tap's latest sink stays by 4.4 ns. It made three moves::

    added a delay buffer ahead of clock_tap_u_scorer_u_lane_2_1 (path -0.343 ns): TNS -2.025 to -0.542 ns, hold WNS 0.073 ns, latest sink 4.095 ns
    added a delay buffer ahead of clock_tap_u_scorer_u_lane_1_7 (path -0.120 ns): TNS -0.542 to -0.334 ns, hold WNS 0.054 ns, latest sink 4.106 ns
    removed a delay buffer from clock_tap_u_scorer_u_lane_2_6 (path -0.155 ns): TNS -0.334 to 0.000 ns, hold WNS 0.054 ns, latest sink 0.000 ns
    global route WNS -0.073 ns, TNS -0.073 ns, hold WNS 0.109 ns

  (The latest sink is checked only for a tap that is delayed.) Routing put the latest sink at 4.443 ns and the skew at 0.522 ns, and 16 tree pins stayed over 0.40 ns. Sign-off's slack, electrical and clock checks passed with setup +0.157 ns and hold +0.157 ns. This is the flow of commit ``7dc0374``, and at 8 threads in the project's build it gave the same final DEF.

short-reach
  As skew-step, with the load of a unit driver or tap held to 0.18 pF in place of 0.22, to find whether the slew misses on long driver nets go with a shorter reach. The groups and taps came out differently, routing put the latest sink at 4.736 ns and the skew at 0.971 ns, and 10 pins stayed over. Not kept.

Runs without the layout tool's options: four tree-stage trials before settled-channels were run without the hooks file that gives the tree builder its slew and skew limits, and their figures are not used. One of them showed the stage report counting a ``clkinvlp`` leaf cell as a buffer, and the report's inversion count now takes ``clkinvlp`` and ``bufinv`` cells as inverters.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage latest / spread (ns)
     - Insertion (ns)
     - Skew (ns)
     - Pins over 0.40 ns (worst)
     - Trunk report
     - Flow's final setup (ns)
     - Sign-off setup / hold (ns)
   * - trunk-met5 (release 1.0)
     - 4.98 on the platform's values
     - 6.052
     - 0.921
     - 75 (0.601)
     - 97.72%
     - +0.004
     - +0.109 / +0.121
   * - clock-nets
     - 4.359
     - 4.592
     - 0.845
     - 44 (0.657)
     - 98.50%
     - +0.063
     - +0.228 / +0.147
   * - settled-channels
     - 4.367 / 0.291
     - 4.621
     - 0.765
     - 35 (0.582)
     - 96.60%
     - -0.244
     - not run
   * - halo-keepout
     - 4.312 / 0.307
     - 4.385
     - 0.444
     - 3 (0.405)
     - 97.37%
     - -0.435
     - -0.247 / +0.154
   * - tree-margin
     - 4.312 / 0.307
     - 4.425
     - 0.505
     - 13 (0.412)
     - 97.56%
     - -0.566
     - not run
   * - skew-step
     - 4.312 / 0.307
     - 4.443
     - 0.522
     - 16 (0.483)
     - 97.57%
     - -0.066
     - +0.157 / +0.157
   * - short-reach
     - 4.354 / 0.297
     - 4.736
     - 0.971
     - 10 (0.511)
     - 97.20%
     - +0.155
     - not run

At the typical corner run skew-step has insertion 2.283 ns, skew 0.234 ns and no tree pin over 0.40 ns (worst 0.308 ns). The router left no violation in any of these runs. Sign-off on halo-keepout and skew-step ran only the slack, electrical and clock checks.

Remaining misses
----------------

On run skew-step the insertion delay and the skew meet their limits at the slow corner, and 16 tree pins on three nets do not meet the slew limit::

  Over the slew limit: 0.483 ns clock_pad_clock_tap_u_splitter_2_1_1/A
  Over the slew limit: 0.480 ns clock_sub_u_splitter_1/X
  Over the slew limit: 0.407 ns clock_tap_u_scorer_u_lane_1_6/X
  Over the slew limit: 0.400 ns clock_tap_u_splitter_1/X

The first two are one net: a unit driver beside the splitter's gate in the corrector strip drives the delay buffers of a tap in the band, 840 um away by the rows. Both ways along the rows cross the gain memory 4, and the router drew 1.53 mm of wire (869 um on met5, 618 um on met4), with an antenna diode, where the plan counted 0.21 pF. The others are taps whose wide wire to their group and first leaf level come out at 0.40 to 0.41 ns. A shorter reach (run short-reach) cut them to 10 pins but rebuilt the groups and lost the insertion delay. The trunk report reads 97.57%, with the narrow wire near pins as on trunk-met5 (``trunk-clock.rst``).

Sign-off of run skew-step
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit ``4fa294f`` rebuilt run skew-step's final DEF at 8 threads (sha256 ``7317a417...``), wrote the hand-off views and ran the whole sign-off (run whole5, ``whole-signoff.txt``), which gave SIGNOFF PASS with 29 checks, DRC, LVS and the record's figures included, setup +0.157 ns, hold +0.157 ns, IR drop 0.52% and clock-pin slew at typical 149.0 ps against 150. The target scripts then missed as listed above: the clock slew at the slow corner in both modes and the trunk report. The latency bench (22 cycles), the scan check (16 of 16 chains), the reset X bench, the equivalence of the routed netlist (proved) and the idle ratio (10.76%) passed in ``make targets``. The hand-off views and their checks passed, with the late clock-to-output arcs up to 1.6% short of the timer (integration notes).
