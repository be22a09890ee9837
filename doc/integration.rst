ERU integration notes
=====================

The ERU is delivered as one hardened block, ``eru``, for the module controller's top level. This page tells you what the block needs from the chip around it. The ports, formats and the order rules are in the interface document, and the function in the specification.

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools, and ``make views`` writes the block's own views from the final routed database (``build/eru/final.odb``) into ``build/eru/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/eru/final.gds``
   * - Placed and routed database
     - ``build/eru/final.def`` (and ``final.odb``)
   * - Abstract
     - ``views/eru.lef``
   * - Netlist
     - ``views/eru.v``, and ``build/eru/final.v``, which the equivalence check proves
   * - Timing models, functional mode
     - ``views/eru_ss_100C_1v60.lib``, ``views/eru_tt_025C_1v80.lib``, ``views/eru_ff_n40C_1v95.lib``
   * - Parasitics
     - ``views/eru_ss_100C_1v60.spef``, ``views/eru_tt_025C_1v80.spef``, ``views/eru_ff_n40C_1v95.spef``
   * - Constraints
     - ``constraints/eru_func.sdc``, ``constraints/eru_shift.sdc`` with ``build/grade/grade.sdc``
   * - Grade script
     - ``scripts/grade.tcl``

The abstract and the netlist are written once. Each corner's SPEF and timing model are written in a layout session of their own, with only that corner's graded cell library and the kit's RC rules for it (max rules for the slow corner, nom for typical, min for fast). You must not take the models from a session with several corners loaded, because the fast model then carries the slow corner's clock-to-output and hides hold misses at the chip level. The models are written from the functional constraints with ``::eru_timing_view`` set, which leaves out the port driving cells, since a driver on a clock port would be counted into every arc. There is no model of the shift mode.

Each session stops with an error on a missing input, an empty or unwritten view, a second timing corner, an input port with a driver, or a model whose temperature and supply are not those of the corner asked for. ``scripts/check_views.py`` then compares the three corners and writes ``views/check.txt``. It fails unless every model has the same clock-to-output arcs, each shorter at the faster corner, and the total wire capacitance falls from the slow to the fast SPEF. The arcs are compared at an ideal clock edge and the constraints' 20 fF output load. Every view is written again whenever the final database, the constraints, the graded libraries or the scripts change.

Run views-first (``make views`` at commit ``d8cd015``, on the layout that the flow of that commit builds, final setup WNS -0.604 ns at the slow corner) gave these figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst late clock-to-output (ns)
     - Least early clock-to-output (ns)
     - Total wire capacitance (pF)
   * - ss_100C_1v60
     - 7.951 (``scan_out[14]``)
     - 4.261 (``in_ready``)
     - 1206.1
   * - tt_025C_1v80
     - 4.177 (``scan_out[14]``)
     - 2.238 (``in_ready``)
     - 1077.6
   * - ff_n40C_1v95
     - 2.674 (``scan_out[14]``)
     - 1.430 (``in_ready``)
     - 953.3

All 164 clock-to-output arcs (82 output ports, early and late) were shorter at each faster corner, and each SPEF holds the 117,809 routed nets. The arcs count from the clock port, so they contain the block's clock insertion delay.

Note the following limits of the models:

* The memories have a typical view only, which every corner's model uses.
* The models leave out path exceptions with ``-to``, which are the crossing bounds inside the input FIFO. The layout tool warns that a model may then be tighter than the block.
* The arcs do not carry the grade's derates in full. In a session of the fast corner on run views-first, the timer gave ``out_valid`` an arrival of 2.372 ns early and 2.634 ns late, where the model gives 2.471 and 2.496 ns. The grade's derates must therefore be applied to the block's arcs at the chip level.
* ``views/eru.v`` is written from the same database as ``final.v``, but only ``final.v`` is run through the equivalence check.

Clocks
------

``core_clk`` and ``fe_clk`` are asynchronous to each other. The only crossing is the input FIFO, and every crossing path is bounded to 9.0 ns in the constraints. The port budgets (7.2 ns on ``in_*`` against fe_clk, 4.8 ns on ``out_*`` against core_clk) count from the mean arrival of the clock at the block's registers, not from the clock pin. The aggregator and the head-link block must therefore be clocked from trees balanced to that arrival. The block's insertion delay at each corner is reported by the clock target script and must be given to the chip's clock tree.

Resets
------

Both resets are asynchronous, active low, and at least 8 fe_clk cycles (128 ns) long. Either can be asserted alone. The head-link block must be reset with ``core_rst_n``, and the front-end aggregator with ``fe_rst_n``. After its reset the aggregator must start with a packet header.

Test
----

``test_mode`` is static. It is 0 in operation and 1 for scan, where it opens every clock gate and bypasses the reset synchronisers. In scan shift both clocks run at 20 MHz. Chains 0 to 14 are clocked by core_clk and chain 15 by fe_clk, each at most 1,300 flops long. The chain order is written to ``build/eru/scan_chains.txt``. Each chain ends on a flop with a reset, so ``scan_out`` is defined after reset in operation.

Power
-----

The supply pins (``VDD``, ``VSS``, joined to ``vccd1`` and ``vssd1`` of the kit's standard cells and memories) are the met4 and met5 core ring and a 5 um stub at each end of every met5 strap on the west and east die edges, 158 for ``VDD`` and 160 for ``VSS``. You must connect the chip's grid to the ring and to every strap end. The static IR drop inside the block is computed with these pins as the only feed. The chip's own drop adds to it, so the chip's share of the limit must allow for the block's figure in the README.
