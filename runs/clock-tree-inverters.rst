Inverter trunk
==============

These runs built the ``core_clk`` tree of the floorplan document's Clock tree plan: a trunk of clock inverters from the pin to the unit gates, taps over groups of each unit's sinks below the gates, the builder's leaf trees below the taps and delay buffers ahead of early taps. Each started from the placement of run trunk-met5 (``build/r15/place.odb``, the flow of commit ``666e9cb``) and ran the clock tree, routing and ECO stages, then the clock target script at the slow corner in the functional mode, the trunk report and ``signoff run --only slack,electrical``. They ran at 8 threads unless the table says otherwise. Figures are at the slow corner with the grade's derates, and insertion delay counts the pin's driver, as the specification says.

Runs
----

inverter-trunk
  The first build. Every unit had a tap inverter at each group's centre, driven by inverters or buffers beside the gate, and the tree stage timed the trunk nets with the platform's layer values. The tree stage read the latest sink at 4.01 ns, routing gave 4.66 ns, and 130 tree pins were over the slew limit, most of them on unit drivers whose routed nets carried 0.42 pF against 0.30 planned. The SPEF read by the target script first warned of pins that it could not find, because each new net had its driver's name and a SPEF reads ``net:node`` as ``instance:pin``. The nets now carry the suffix ``_clock``, and the run was made again before its figures were read.

priced-trunk
  The tree stage priced the trunk at the extracted 0.24 fF/um (``runs/clock-wire.rst``), and the unit drivers were held to 0.24 pF. The tree stage read 4.39 ns and routing 4.65 ns, and the tap means moved by +0.04 ns on average between the two, so the tree stage now predicts routing. Taps moved by up to ±0.5 ns each, and the lanes came late because the route stage's repair had put a ``buf_4`` after eight of the ten gates (their output nets come from the netlist as signal nets), adding 0.3 ns::

    _000904_ ( u_scorer.u_lane\[2\].u_clock_gate.u_gate GCLK ) ( wire39019 A ) + USE SIGNAL

kept-nets
  Every designed net was kept from repair. The latest sink came at 4.49 ns, the first run under 4.5 ns, but sign-off setup failed by 0.154 ns on five paths inside lane 2, launched and captured under different taps (design review row 34), and the router drew long runs of the kept nets on met1 to met3, which dropped the trunk report to 83.11%::

    Startpoint: u_scorer.u_lane[2].geometric_4[3]$_DFF_P_ | Endpoint: u_scorer.u_lane[2].g_low[37]$_DFF_P_ | -0.1536

near-taps
  A group within the reach of one buffer got its tap beside the gate, with no driver, and drivers and taps of clock buffers were held to 0.22 pF (design review rows 31 to 33). Sign-off setup passed at +0.140 ns, and the insertion delay was 4.51 ns. The trunk report stayed low (88.64%) with the nets kept from repair.

clock-nets
  The nets were no longer kept from repair. Instead every clock net is marked as one, which keeps repair off the gates' outputs. This is the flow of commit ``547b86c``, run at 7 threads, and at 8 threads in a clean clone it gave the same final DEF. The trunk report reached 98.50%, and sign-off setup and hold passed at +0.228 and +0.147 ns. The insertion delay was 4.59 ns and the skew 0.85 ns.

slew-16
  Run clock-nets failed sign-off's clock check (below), so the builder's slew aim went from 0.25 to 0.16 ns, as release 1.0 has it, and the delay buffers now bring each tap's latest sink, not its mean, towards the latest, which keeps a tap with a wide tree from being pushed past it. This is the flow of commit ``0d229c6``. The tree stage put the latest sink at 4.76 ns (the buffers still overshot by 0.23 ns) and routing at 5.02 ns, the trunk report fell to 80.41%, the flow's final setup was -0.170 ns and sign-off's +0.018 ns, and 11 register clock pins stayed over 150 ps at the typical corner::

    FAIL  clocks       14 of 16 items passed, 864 s
            fail slew/func/tt_025C_1v80: 274.76 ps (at most 150), u_staging.read_busy_pointer[3]$_DFF_PP0_/CLK; 11 of 17136 pins over

wires
  The flow of run clock-nets with OpenROAD's ``repair_clock_nets`` after the delay buffers, which put 93 buffers on 85 long clock nets, to find whether the typical-corner slew came from long leaf wires. Made in a scratch worktree of commit ``0d229c6`` with the builder's slew aim back at 0.25 ns, at 7 threads, and not committed. It routed with the flow's final setup at +0.131 ns and sign-off's at +0.236 ns, the insertion delay at 4.557 ns, the skew at 0.725 ns, 30 pins over 0.40 ns (worst 0.550 ns) and the trunk report at 98.80%, but 439 register clock pins stayed over 150 ps at the typical corner (344 ps). The typical-corner misses therefore come from the builder's slew aim over all leaf trees, with the far staging taps' leaves the worst, and not from a few long wires.

Tree-stage trials, not routed: a gate load of 0.05 pF in place of 0.07 widened the groups and put the latest sink at 4.56 ns, and a builder slew aim of 0.20 or 0.22 ns in place of 0.25 made the leaf trees deeper and the delay buffers overshoot (4.56 and 4.80 ns). A met5 adjustment for global routing changed nothing, because the global router does not route on met5, above the signal layers. The layout tool's own repair of a routed clock tree, tried on run clock-nets, made the skew worse by its own measure (1.075 to 1.134 ns) and was not kept.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage latest (ns)
     - Insertion (ns)
     - Skew (ns)
     - Pins over 0.40 ns (worst)
     - Trunk report
     - Sign-off setup / hold (ns)
   * - trunk-met5 (release 1.0)
     - 4.98 on the platform's values
     - 6.052
     - 0.921
     - 75 (0.601)
     - 97.72%
     - +0.109 / +0.121
   * - inverter-trunk
     - 4.009
     - 4.657
     - 0.721
     - 130 (0.650)
     - 79.86%
     - +0.193 / +0.117
   * - priced-trunk
     - 4.388
     - 4.645
     - 0.782
     - 51 (0.514)
     - 97.66%
     - -0.107 / +0.152
   * - kept-nets
     - 4.388
     - 4.486
     - 0.686
     - 32 (0.533)
     - 83.11%
     - -0.154 / +0.115
   * - near-taps
     - 4.336
     - 4.509
     - 0.760
     - 43 (0.561)
     - 88.64%
     - +0.140 / +0.142
   * - clock-nets, 7 threads
     - 4.359
     - 4.592
     - 0.845
     - 44 (0.657)
     - 98.50%
     - +0.228 / +0.147
   * - slew-16
     - 4.763
     - 5.020
     - 0.753
     - 14 (0.629)
     - 80.41%
     - +0.018 / +0.141
   * - wires, 7 threads
     - 4.490
     - 4.557
     - 0.725
     - 30 (0.550)
     - 98.80%
     - +0.236 / +0.147

The remaining misses have three causes. The slowest taps (the staging unit's groups round its memories, and the scorer's largest group) pass a gate loaded to 0.07 pF and two buffer stages before their leaf trees, and the delay buffers bring every other tap up to them. The routed spread is 0.3 to 0.5 ns wider than the tree stage's, because the routed delay of a long driver net or of a small tap differs from the estimate tap by tap, and the tree stage balances on the estimate. The slew misses are on the builder's leaf nets below the staging unit's far taps (0.50 to 0.56 ns), which repair leaves alone because they are clock nets, and on a few long driver nets (up to 0.66 ns at a splitter driver), whose routed wire runs round the memories. The equivalence of run near-taps' routed netlist with the sources was proved (the check of ``make equiv-final``: equivalent), so the inverters in the clock path change no function.

Sign-off of run clock-nets
--------------------------

``make gds views`` and ``make targets`` were run in a clean clone of commit ``547b86c``, which rebuilt run clock-nets' final DEF byte for byte (sha256 ``14a1bd23...``) at 8 threads, and a whole sign-off run (``--record``) was started on it. Every check that finished passed but one, sign-off's clock check, on the slew at the register clock pins at the typical corner::

    PASS  slack        45 of 45 items passed, 429 s
    PASS  electrical   19 of 19 items passed, 423 s
    FAIL  clocks       14 of 16 items passed, 643 s
            fail slew/func/tt_025C_1v80: 347.3 ps (at most 150), u_staging.read_row[3]$_DFF_P_/CLK; 434 of 17136 pins over
    PASS  power        4 of 4 items passed, 660 s
    PASS  ir           2 of 2 items passed, 907 s
    PASS  routing      6 of 6 items passed, 1011 s
    PASS  rtl          7 of 7 items passed, 1118 s

The run was then killed (exit status 137) while DRC and LVS ran, with other jobs on the machine, so DRC, LVS and the record were not read, and no record was written. The hand-off views and their checks passed. ``make targets`` ran the latency bench (22 cycles), the scan check (16 of 16 chains) and the idle ratio (10.58%, against 10.43% on release 1.0) before the clock targets, which gave insertion delay 4.592 ns, skew 0.845 ns and 44 pins over the slew limit at the slow corner, 2.346 ns, 0.375 ns and none over (worst 0.396 ns) at the typical one and 1.557 ns, 0.233 ns and none over at the fast one, in both modes.

Outcome
-------

The inverter trunk brings the insertion delay from 6.05 to 4.5 to 4.6 ns and the trunk report from 97.72% to 98.50%, but no routed run met the clock targets, and its leaf nets below the staging unit's far taps break sign-off's clock-pin slew at the typical corner, which the builder's tree of release 1.0 meets. Release 1.0 had SIGNOFF PASS, so the flow keeps the builder's tree (commit ``039de86`` returned the stage to it), and the clock targets and the trunk report stay in ``signoff/pending`` with the best routed figures of both trees. The next attempt that the runs point to is each unit's memories beside the registers that read them, which would take the far taps and their long leaf nets away. It was not tried.
