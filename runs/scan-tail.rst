Scan chain tails
================

On the stitched netlist ``scan_out`` was unknown after reset in functional mode. The stitch ended each chain on the last flop of its slab in location order, and none of those flops has a reset. A flop without a reset holds X until functional data reaches it, so the chain outputs came out of reset unknown.

Run scan-tail is the flow of commit ``8d63433``. The stitch now ends each chain on a flop whose asynchronous reset or set comes from its own domain's reset, through the reset synchroniser or the test bypass, and takes the one nearest the chain's ``scan_out`` pin, even from another slab. Synchroniser stages never qualify. Of 17,126 scan flops, 347 qualify. The nearest of them stand about 1.5 mm from the scan pins at the middle of the south edge, so the tails are no closer than that. The long hop from the rest of the chain to its tail is a shift path, and the path from the tail to the port stays as short as the placement allows.

The figures come from ``make scan-check`` and ``make check_floorplan`` on the placement of run scan-tail. Its netlist is synthesized from the RTL of commit ``3b511e5`` (86,810 cells), and its floorplan gives a die of 3073.2 x 2199.7 um (6.760 mm2), so its figures do not compare directly with the other runs. For the earlier stitch, the stitch of commit ``3b511e5`` was run on the global placement of the same run, without the repairs that follow, and its netlist was put through the same reset X check and floorplan check. Its placed setup WNS comes from ``make place`` of commit ``3b511e5`` on the same netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier stitch
     - scan-tail
   * - Chains ending on a flop with an asynchronous reset or set (floorplan check)
     - 0 of 16
     - 16 of 16
   * - Tail to ``scan_out`` pin, at global placement
     - 51 to 1,740 um
     - 1,456 to 2,154 um
   * - Reset X check, core_clk edges with ``scan_out`` unknown
     - 1,149 of 1,484, every bit at some edge
     - 0 of 1,484
   * - Scan shift check
     - not run
     - 16 chains, 96 of 96 bits out of each
   * - Chain lengths
     - 1,059 to 1,072
     - 1,059 to 1,073
   * - Setup slack at ``scan_out``, placed, slow corner
     - not read
     - +1.40 ns worst (``scan_out[0]``)
   * - Setup WNS, placed, slow corner
     - +0.443 ns
     - -0.239 ns, one endpoint

The reset X check on the earlier stitch ended with::

    eru_xcheck_tb: scan_out checked at 1484 core_clk edges in functional mode, bits ever unknown 1111111111111111, last value 0111001101111100
    eru_xcheck_tb: 1149 errors
    FAIL

and on run scan-tail with::

    eru_xcheck_tb: 8 records, 2376 output checks
    eru_xcheck_tb: scan_out checked at 1484 core_clk edges in functional mode, bits ever unknown 0000000000000000, last value 1000000000000000
    PASS

The floorplan check on the earlier stitch failed with ``chains ending on a flop with an asynchronous reset or set: 0 of 16`` (and on cells in the channels, since that placement was not repaired or legalised). On run scan-tail it passed with 16 of 16.

The one placed setup miss is the loop from ``u_staging.read_pointer[0]`` back to its own input. The flop stays at its smallest size and its output slews at 1.11 ns, against 0.75 ns. Both stitches put the same scan neighbour after this flop, and its functional loads are the same, so the miss most likely comes from how the repairs went in this run rather than from the tail order. It has not been traced further. The clock tree, routing and sign-off were not run on this flow.
