Hand-off views
==============

Run views-first is ``make views RESULTS=build/eru THREADS=4`` at commit ``d8cd015``. The layout stages were rebuilt by the same command and gave the same ``final.odb`` as before (final setup WNS -0.604 ns, hold WNS +0.094 ns), and the four view sessions and the check then ran in 45 s. Each corner's session took 11 to 13 s, with extraction about 6 s of it.

The check's report (``build/eru/views/check.txt``)::

    clock-to-output at an ideal clock edge and 20 fF
    corner          arcs  late worst ns  pin            early least ns  pin
    ss_100C_1v60     164          7.951  scan_out[14]            4.261  in_ready
    tt_025C_1v80     164          4.177  scan_out[14]            2.238  in_ready
    ff_n40C_1v95     164          2.674  scan_out[14]            1.430  in_ready

    PASS  all 164 clock-to-output arcs are shorter at tt_025C_1v80 than at ss_100C_1v60
    PASS  all 164 clock-to-output arcs are shorter at ff_n40C_1v95 than at tt_025C_1v80
    ss_100C_1v60: 117809 nets, total capacitance 1206.1 (1 PF), max rules
    tt_025C_1v80: 117809 nets, total capacitance 1077.6 (1 PF), nom rules
    ff_n40C_1v95: 117809 nets, total capacitance 953.3 (1 PF), min rules
    views check: PASS

Every corner's session gave one warning, that the model leaves out the path exceptions with ``-through`` or ``-to`` and may be tighter than the block.

Bad inputs
----------

Each check was run once on a bad input, outside the build's own views folder, and failed as it should:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Slow and fast models and SPEF files swapped
     - Exit 1. Both headers named the wrong corner, all 164 arcs were out of order at both steps, and the capacitance fell the wrong way.
   * - The slow model relabelled as the fast one (-40 C, 1.95 V)
     - Exit 1: ``164 of 164 clock-to-output arcs are not shorter at ff_n40C_1v95 than at tt_025C_1v80``
   * - Fast session given the slow cell library
     - Exit 1 before extraction: ``sky130_fd_sc_hd__ss_100C_1v60.lib is for 100.00000000 C and 1.6000000000 V, not the ff_n40C_1v95 corner``
   * - Typical session without a database
     - Exit 1: ``missing input build/dev/empty/final.odb``
   * - Fast session with a driving cell on ``core_clk``
     - Exit 1: ``input core_clk has a driver (0.108550 ns) in the constraints``

Not checked
-----------

A model written with several corners loaded was not produced, so the check was shown the effect of that fault only through the relabelled model. The abstract was checked for its pin count and the netlist for its module lines, and neither was read by another tool. No chip-level timing was run on the models. A session of the fast corner on the same SPEF gave ``out_valid`` 2.372 ns early and 2.634 ns late, where the fast model gives 2.471 and 2.496 ns at the same load, so the arcs do not carry the grade's derates in full.
