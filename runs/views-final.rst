Hand-off views of run trunk-met5
================================

The views of run trunk-met5 are ``make views RESULTS=build/r15 THREADS=8`` with the scripts of commit ``7b13591``, on the final database of run trunk-met5 in ``build/r15``. Run trunk-met5 is the flow of commit ``666e9cb``. It differs from run eco-margin in its met5 grid (3.2 um straps, the two nets 27.2 um apart) and in its clock trunks, which run on met4 and met5 at double width. The hashes that each stage stamped on its inputs match the files of ``7b13591`` for the views and of ``666e9cb`` for the layout. The layout stages were up to date and were not run again. The view stages took about 4 minutes, 139 s of it the SDC check's twelve timer sessions.

The placement stages had been run again earlier, and their outputs matched the hashes that the clock tree stage had stamped, so ``scan_chains.txt`` (written by placement) describes the final layout. Its chains hold 1,067 to 1,073 core_clk flops each and 1,059 fe_clk flops, as on run eco-margin.

Results
-------

Every check passed at every corner, with the same scripts and tolerances as run views-graded. From ``views/model_ss_100C_1v60.txt``::

    setup    82 arcs, model minus timer mean +0.0139 ns, largest +0.0307 ns (in_valid from fe_clk: model 2.2365, timer 2.2058)
    hold     82 arcs, model minus timer mean +0.0230 ns, largest +0.0351 ns (scan_in[14] from core_clk: model 4.1939, timer 4.1588)
    late     82 arcs, model minus timer mean -0.0004 ns, largest -0.0575 ns (out_data[42] from core_clk: model 7.5702, timer 7.6277)
    early    82 arcs, model minus timer mean -0.0381 ns, largest -0.0844 ns (out_data[5] from core_clk: model 6.3689, timer 6.4533)
    0 compared arcs start or end at a memory, whose timing is an estimate at this corner
    PASS  all 328 arcs within the tolerance of the timer
    late clock-to-output: timer over model at most 1.0076

The main figures beside those of run views-graded (timing at the slow corner unless the row says otherwise):

.. list-table::
   :header-rows: 1

   * - Check or figure
     - views-graded (eco-margin)
     - trunk-met5
   * - Model check, largest setup / hold difference (ns)
     - +0.0384 / +0.0365
     - +0.0307 / +0.0351
   * - Model check, largest late / early clock-to-output difference (ns)
     - -0.0598 / -0.0880
     - -0.0575 / -0.0844
   * - Late clock-to-output, timer over model at most (slow, typical, fast)
     - 1.0082, 1.0130, 1.0141
     - 1.0076, 1.0122, 1.0130
   * - Worst late clock-to-output (ns)
     - 8.104 (``scan_out[2]``)
     - 9.067 (``scan_out[5]``)
   * - Least early clock-to-output (ns)
     - 3.419 (``in_ready``)
     - 4.007 (``in_ready``)
   * - Routed nets in each SPEF
     - 122,590
     - 122,996
   * - Total capacitance, slow / typical / fast (pF)
     - 1202.8 / 1073.3 / 951.5
     - 1206.3 / 1076.0 / 954.6
   * - Hand-off SDCs, largest port slack difference (ns)
     - 0.0021
     - 0.0036 (``out_ready`` and ``scan_out[5]``, max)
   * - Abstract, pins / met5 strap ends of VDD and VSS
     - 172 / 158 and 160
     - 172 / 80 and 80
   * - core_clk mean arrival, early / late (ns)
     - 4.817 / 5.674
     - 5.140 / 6.059
   * - core_clk earliest and latest register (ns)
     - 4.565, 6.144
     - 4.600, 6.542
   * - fe_clk mean arrival, early / late (ns)
     - 2.362 / 2.780
     - 3.002 / 3.538
   * - Longest bounded reset path, ``core_rst_n`` (ns)
     - 3.583
     - 3.369

The models follow the timer as closely as on run views-graded. The late arcs are at most 1.3% short of the timer (at the fast corner), so the chip-level late derate of 1.015 in the integration notes still covers them. The clock reaches the registers later on the tree of trunk-met5, by 0.385 ns in core_clk's late mean and 0.758 ns in fe_clk's at the slow corner, and its spread at core_clk grew from 1.58 to 1.94 ns. Every clock-to-output arc counts from the clock port, so the arcs grew with it. The record of the trunk runs gives the tree's depth and sizing as the cause of its insertion and skew misses. Why fe_clk arrives later was not looked into here.

From ``views/abstract_check.txt``::

    PASS  VDD: a pin at both ends of each of its 40 met5 straps (80 ends), 2 met4 shapes inside, 2 met5 shapes inside
    PASS  VSS: a pin at both ends of each of its 40 met5 straps (80 ends), 2 met4 shapes inside, 2 met5 shapes inside

Found on the way
----------------

Each met5 strap end has two pin shapes in the abstract and in the final DEF: the 5 um stub that the grid script makes, and a 1.6 um shape at the die edge, all 80 of them in one port of the net. The abstract of run eco-margin has the same. Both lie on the strap, and the abstract check finds them as in the DEF, so the integration notes keep the 5 um stub. Where the 1.6 um shapes come from was not traced.

The clock target script, which now reads its extraction through a SPEF, gives core_clk an insertion delay of 5.131 to 6.052 ns (mean 5.600 ns) on run trunk-met5, at the slow corner in the functional mode. From ``targets/clock_func_ss_100C_1v60.txt``::

    core_clk skew, late arrivals (ns)                   0.921     0.60  fail
    core_clk insertion delay, max (ns)                  6.052     4.50  fail
    core_clk insertion delay, mean (ns)                 5.600
    core_clk insertion delay, min (ns)                  5.131

Its mean lies 0.459 ns below the views' late mean of 6.059 ns at the same corner. The script counts each sink from the clock's arrival at the port pin, takes the earlier of the rise and fall arrivals, and includes the 28 memory clock pins (16,105 sinks), where the views' arrivals count from the clock edge at the port and take the rising arrival at the 16,077 registers. Which of these makes the gap was not traced, so the integration notes give the views' arrivals as the figures to balance against.

Not checked
-----------

The checks were not run again on bad inputs. Their scripts are unchanged since run views-graded, where each failed once on a bad input. No chip-level timing was run on the models, and no other tool read the abstract. The models were compared at ideal clock edges and 20 fF only. The hand-off SDCs were compared with the committed ones on port slacks only, and the shift mode has no model. This record holds no sign-off result. The record of the trunk runs gives sign-off's slack, electrical and clock checks on run trunk-met5.
