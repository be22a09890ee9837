ERU integration notes
=====================

The ERU is delivered as one hardened block, ``eru``, for the module controller's top level. This page tells you what the block needs from the chip around it. The ports, formats and the order rules are in the interface document, and the function in the specification.

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools. The outputs are in ``build/eru/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``final.gds``
   * - Placed and routed database
     - ``final.def`` (and ``final.odb``)
   * - Netlist
     - ``final.v``
   * - Abstract
     - ``eru.lef``
   * - Timing models
     - ``eru_ss_100C_1v60.lib``, ``eru_ff_n40C_1v95.lib``
   * - Parasitics
     - ``eru_ss_100C_1v60.spef``, ``eru_ff_n40C_1v95.spef``
   * - Constraints
     - ``constraints/eru_func.sdc``, ``constraints/eru_shift.sdc`` with ``build/grade/grade.sdc``
   * - Grade script
     - ``scripts/grade.tcl``

The README says which of these the current flow builds. Views that are not built yet are listed there as open.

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

The supply pins are the met4 and met5 core ring (``vccd1``, ``vssd1`` on the kit's standard cells and memories). The static IR drop inside the block stays within 3% of the supply with the ring as the only feed. The chip's own drop adds to it, so the chip's share of the limit must allow for the block's figure in the README.
