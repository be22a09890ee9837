Hand-off views with the grade
=============================

Run views-graded is ``make views RESULTS=build/r14c THREADS=4`` with the scripts of commit ``8743fa3``, on a copy of run eco-margin's ``final.odb`` and ``final.def`` in ``build/r14c``. The layout stages were not run again (``make -o eco``). The graded libraries came from ``make grade`` at commit ``02dad4f``. Stages whose inputs had not changed since earlier runs of the same step were kept. A run of every stage took 6.5 minutes, most of it the SDC check's twelve timer sessions.

Models
------

The models that run eco-margin wrote for itself left the grade's derates out of their clock-to-output arcs. A model of the fast corner written with the grade's derates and one written with every derate at 1.0 had the same clock-to-output tables, while the setup and hold arcs differed. The layout tool applies ``set_timing_derate`` to the checks it writes, but not to the clock-to-output arcs. Each model's session now reads copies of its corner's libraries with the delay tables scaled by the grade's cell derates, the late copy for max and the early copy for min, and sets the cell derates in the SDC back to 1.0.

The new check compares every port arc with the timer on the final layout at the same corner. The largest differences, model minus timer, before (eco-margin's own models) and after:

.. list-table::
   :header-rows: 1

   * - Corner
     - Late clock-to-output, before (ns)
     - After (ns)
     - Early clock-to-output, before (ns)
     - After (ns)
     - Setup and hold, before / after (ns)
   * - ss_100C_1v60
     - -0.917 (``scan_out[2]``)
     - -0.060
     - +0.329 (``scan_out[8]``)
     - -0.088
     - 0.0001 / +0.038
   * - tt_025C_1v80
     - -0.218 (``out_data[21]``)
     - -0.046
     - +0.178 (``scan_out[8]``)
     - -0.040
     - 0.0001 / +0.007
   * - ff_n40C_1v95
     - -0.139 (``out_data[21]``)
     - -0.032
     - +0.115 (``scan_out[8]``)
     - -0.019
     - 0.0001 / +0.003

Before, the late arcs were short and the early ones long, which hides both setup and hold misses at the chip level. After, every arc is within the check's tolerance (0.05 ns on setup and hold, 2% on clock-to-output). The late arcs are still short by up to 1.4%, since they leave out the grade's 5% net derate. The setup and hold arcs, which the tool derated exactly before, are now up to 0.038 ns larger than the timer's at the slow corner, on the safe side. From ``views/model_ss_100C_1v60.txt``::

    setup    82 arcs, model minus timer mean +0.0119 ns, largest +0.0384 ns (scan_in[10] from core_clk: model -1.2025, timer -1.2409)
    hold     82 arcs, model minus timer mean +0.0190 ns, largest +0.0365 ns (scan_in[10] from core_clk: model 2.8801, timer 2.8436)
    late     82 arcs, model minus timer mean -0.0028 ns, largest -0.0598 ns (out_data[34] from core_clk: model 7.2670, timer 7.3268)
    early    82 arcs, model minus timer mean -0.0376 ns, largest -0.0880 ns (out_data[10] from core_clk: model 6.0278, timer 6.1158)
    PASS  all 328 arcs within the tolerance of the timer
    late clock-to-output: timer over model at most 1.0082

The late ratio was at most 1.0130 at the typical corner and 1.0141 at the fast one, which the integration notes' late derate of 1.015 covers. The reset pins are not compared, because the block bounds them without a clock relation and the model gives them a setup arc against the clock.

Hand-off constraints
--------------------

The first hand-off SDCs counted every port delay from the midway of the early and late mean arrivals. Read in ``sta`` beside the committed SDCs, the port slacks differed by up to 0.43 ns (``out_ready`` 0.470 against 0.044 ns of setup slack at the slow corner). The timer takes a reference pin's late arrival in a max check and its early arrival in a min check, so the SDCs now give a late and an early mean for each clock. All port slacks then came within 0.0021 ns, in both modes at all three corners.

Grade
-----

The grade script and the new memory model step wrote the five libraries and ``grade.sdc`` byte for byte as before the change (``sha256sum`` of ``build/grade/*.lib`` and ``grade.sdc`` before and after), so no layout stage reads a changed input.

Bad inputs
----------

Each check was run once on a bad input in a throw-away folder, and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Grade
     - A copy of the kit whose slow library has a ``default_max_transition`` of 0.6 ns
     - Exit 1: ``transition limit 0.75 is looser than the kit's 0.6000000000 ns``
   * - Grade
     - The script with an OCV of -0.02
     - Exit 1: ``early derate 1.02 is looser than the kit's 1.0``
   * - Model check
     - Run eco-margin's own fast model against the new timer figures
     - Exit 1: ``164 of 328 arcs differ from the timer by more than the tolerance``
   * - Model check
     - Timer figures in the earlier four-field form
     - Exit 1: ``cannot read 'in_ready fe_clk late 1.2969'``, and no arc compared
   * - SDC check
     - ``in_valid`` misspelled in the fast functional SDC
     - Exit 1: ``Warning 366: ... port 'in_vaild' not found``, and 328 port slacks against 330
   * - SDC check
     - ``core_clk_late`` set to 1.2 ns in the fast shift SDC
     - Exit 1: ``largest difference -0.5863 ns (scan_out[2] max)``
   * - Abstract check
     - ``in_data[0]`` moved to the south edge, and the met5 obstruction removed
     - Exit 1: the pin's shapes differ from the DEF, it is off the west side, and 0.00% of met5 is covered
   * - Abstract check
     - One west strap end of ``VDD`` removed
     - Exit 1: ``1 strap ends without a pin``

Found on the way
----------------

The arrivals of core_clk at its registers, with the grade's derates, the SDC's port driver and the extracted wires, span 4.565 to 6.144 ns at the slow corner. The clock target script reports a core_clk insertion delay of at most 3.27 ns on the same layout. Its session runs ``extract_parasitics`` in OpenROAD without reading the result back. In a probe of that session on the final DEF, the slow corner's late arrival at ``u_formatter.out_valid``'s clock pin read 3.081 ns after ``extract_parasitics`` alone and 5.530 ns once the views' SPEF was read, so the script's clock figures (insertion, skew, slew) are taken without wires. The script was not changed here.

Not checked
-----------

No chip-level timing was run on the models, and no other tool read the abstract. The models were compared at ideal clock edges and 20 fF only, not over their tables. The hand-off SDCs were compared with the committed ones on port slacks only. The shift mode has no model, so its timing rests on the SDCs and the SPEF.
