ERU constraints
===============

The ERU has two clocks, ``core_clk`` and ``fe_clk``, which are asynchronous to each other. The only logic that joins them is the ingress FIFO. The constraints time each clock's own paths in full, and hold every path between the clocks to a bound instead of a clock relation. They are written in SDC for each mode, from shared parts, and are read by synthesis, by layout and by sign-off alike.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/eru_func.sdc``
     - Functional mode: clocks, case analysis, scan port budgets
   * - ``constraints/eru_shift.sdc``
     - Scan shift mode: clocks, case analysis, scan port and scan enable budgets
   * - ``constraints/eru_flow.sdc``
     - Layout: functional clocks with the test controls free, so that one set of repairs covers both modes
   * - ``constraints/eru_common.sdc``
     - Uncertainty, port drivers and loads, the grade, stream port budgets, resets
   * - ``constraints/eru_crossings.sdc``
     - Bounds on the paths between the clocks
   * - ``build/grade/grade.sdc``
     - Derates and transition limits of the long-life grade, written by ``scripts/grade.tcl``

The SDC files are read from the repository's root, since they source each other by paths from there. You must run ``make grade`` before any tool reads them, because they source the grade fragment. They also source the sign-off command's port budget procedures, which count each budget from the registers' mean clock arrival. ``make views`` writes a hand-off SDC of each mode and corner that stands alone, with these files and the corner's grade written in place and the clock arrivals of the final layout as figures (see the integration notes).

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk (ns)
     - fe_clk (ns)
     - Case analysis
   * - func
     - 9.62
     - 16.0
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - shift
     - 50.0
     - 50.0
     - ``test_mode`` = 1

In shift mode ``scan_en`` has no case analysis. It carries an input budget on ``core_clk`` instead, so that one session times both the shift paths and the capture paths at the scan clock. Both clocks run at 50 ns from the tester in that mode, so the ``fe_clk`` flops see the enable across the clocks with the full cycle. ``test_mode`` bypasses the reset synchronisers in that mode, and ``scan_en`` opens every unit clock gate while it is high.

Layout repairs against one file, ``eru_flow.sdc``. It has the functional clocks and budgets, gives ``scan_en`` a hold budget equal to the shift mode's and a setup budget of 2.0 ns, and leaves ``test_mode`` without a delay, so that its static paths stay untimed. The paths that only the shift mode has (the reset synchronisers' test bypass, the scan enable and the scan data between flops) are then repaired together with the functional ones. Synthesis reads ``eru_func.sdc``, and sign-off reads each mode's own file.

Both clocks have 0.3 ns of setup uncertainty and 0.05 ns of hold uncertainty in both modes. Clock latency is propagated after the clock tree is built (``clock_tree_built`` set to 1).

Ports
-----

Every input, the clocks included, is driven by ``sky130_fd_sc_hd__buf_4``, and every port has a load of 20 fF. Port delays count from the mean arrival of the port's clock at its registers, through the sign-off command's ``at_mean_arrival``. Before the clock tree is built that is the clock's ideal edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input min/max (ns)
     - Output min/max (ns)
   * - ``in_valid``, ``in_data``
     - fe_clk
     - both
     - 0.5 / 7.2
     -
   * - ``in_ready``
     - fe_clk
     - both
     -
     - 0.0 / 7.2
   * - ``out_valid``, ``out_data``
     - core_clk
     - both
     -
     - 0.0 / 4.8
   * - ``out_ready``
     - core_clk
     - both
     - 0.5 / 4.8
     -
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - core_clk
     - shift
     - 0.5 / 20.0
     - 0.0 / 20.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - fe_clk
     - shift
     - 0.5 / 20.0
     - 0.0 / 20.0
   * - ``scan_en``
     - both clocks
     - shift
     - 0.5 / 20.0
     -
   * - ``scan_in``, ``scan_out``
     - as in shift
     - func
     - 0.5 / 4.8
     - 0.0 / 4.8
   * - ``core_rst_n``
     - core_clk
     - both
     - 0.0
     -
   * - ``fe_rst_n``
     - fe_clk
     - both
     - 0.0
     -

The stream budgets stay the same in shift mode, where they are met with ease at 50 ns. In functional mode the scan ports get the output stream's budget, so that they stay timed once the chains are stitched and the last flop of a chain drives its output. Chain 15 is the fe_clk chain.

Exceptions
----------

Every exception is listed here with its reason. None is a full false path, and there are no clock groups, so every path between the clocks keeps a bound.

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - ``fe_clk`` to the first stage of each write pointer synchroniser (``u_write_gray_sync``)
     - max delay 9.0 ns without clock latency, no hold check
     - The pointer is Gray coded, so only one bit moves at a time. The bound keeps the skew between its bits under one core cycle.
   * - ``core_clk`` to the first stage of each read pointer synchroniser (``u_read_gray_sync``)
     - as above
     - as above, toward the fe side
   * - ``fe_clk`` to the first stage of ``u_write_open_sync``, and ``core_clk`` to the first stage of ``u_read_open_sync``
     - as above
     - The flush handshake flags are single bits into two-stage synchronisers.
   * - FIFO words (``u_ingress.u_fifo.memory``) to ``core_clk``
     - as above
     - A word is held from its write until the write pointer has passed three synchroniser stages, so it is stable for at least two core cycles when it is read. The bound keeps its settling time inside one core cycle.
   * - ``core_rst_n`` and ``fe_rst_n`` to every endpoint
     - max delay 9.0 ns without clock latency, no hold check
     - The resets assert at any time. Their release is timed inside each domain from the reset synchroniser, and in shift mode they reach the flops through the bypass as a scan-controlled input. Their zero input delay counts from the clock's edge, not from the registers' mean arrival, so the bound is the path's own delay from the port.
   * - ``test_mode``, ``scan_en`` in func, ``test_mode`` in shift
     - case analysis
     - The mode's static settings.
   * - ``scan_en`` from one clock's input delay to the other clock's registers, in ``eru_flow.sdc`` only
     - false path through the port's net
     - The port carries an input delay on each clock, because it reaches both domains. A launch on one clock and a capture on the other exists only in that description.

The 9.0 ns bound is the largest that sign-off allows for ``set_max_delay``. It is shorter than the core period, so a crossing settles before the capturing register samples it a second time.

Long-life grade
---------------

``scripts/grade.tcl`` writes the graded views into ``build/grade`` from the PDK, and never changes the PDK. The grade only tightens the kit. The script fails if it finds nothing to tighten, and it fails when any value it writes is looser than the kit's: a transition limit above the kit's, a late derate below 1 or an early derate above 1.

* Liberty copies of ``sky130_fd_sc_hd`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with every ``max_transition`` above 0.75 ns set to 0.75 ns. Every other line is the kit's.
* The SDC fragment ``grade.sdc``, below.

The memories' run-time models are written beside the grade by a step of their own, ``scripts/memory_models.tcl``, because they loosen the kit. They are copies of the two SRAM views without the 0.04 ns input slew limit on ``addr0``, ``addr1`` and ``wmask0``, since no cell of the kit drives such a slew. Those pins fall under the SDC's 0.75 ns limit instead, and sign-off lists them as macro pins. ``make grade`` runs both steps.

.. list-table::
   :header-rows: 1

   * - Corner role
     - Cells late
     - Cells early
     - Nets late/early
     - SRAM late
     - SRAM early
   * - slow (ss_100C_1v60)
     - 1.1235
     - 0.95
     - 1.05 / 0.95
     - 1.1770
     - 0.90
   * - typical and fast
     - 1.05
     - 0.95
     - 1.05 / 0.95
     - 1.10
     - 0.90

The slow corner's late cell derate is the 5% OCV times 7% of end-of-life aging (1.05 x 1.07). The SRAMs have only a typical view, so they take 10% of OCV, times the aging factor at the slow corner. Hold at the slow corner therefore sees the aged capture clock. Hold at the fast corner is unaged.

The fragment also sets a maximum transition of 0.75 ns on the design and 0.40 ns on clock paths (``set_max_transition -clock_path``).

The corner's role comes from the Tcl variable ``grade_role`` where a script sets it, else from ``SIGNOFF_ROLE``, which sign-off sets for each corner, else from ``GRADE_ROLE``, which the Makefile exports as ``slow`` for synthesis and layout. The fragment stops with an error when none is set, so that no session is timed without the grade.

Checks
------

``make synth-timing`` reads each mode's SDC on the synthesized netlist in a session of its own, at the slow corner and at the fast corner, and writes ``check_setup``, the disabled arcs, the paths between the clocks and the worst paths to ``build/eru/synth/timing``. The step fails when an SDC name matches nothing, when ``check_setup`` reports anything, or when a path between the clocks is timed by a clock relation instead of its 9.0 ns bound. Before it reports, it buffers the wide nets that synthesis leaves to layout, without wires, so its slack is an early figure only.

``make early`` runs sign-off's early check of the constraints on the same netlist. Sign-off holds each mode's port delays to the budgets of the specification, which give the stream ports a budget in functional mode only. The shift mode's stream budgets therefore need their own rows in the sign-off configuration, with the values above.
