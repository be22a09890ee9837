Closing the placement
=====================

These runs took the placement of the current netlist from a 6.4 ns setup miss and 11,746 tracks of global-route overflow to a placement that meets setup with margin. Every run used the floorplan of ``flow/floorplan.tcl`` unchanged (die 3072.3 x 2199.7 um, 6.758 mm2), the functional constraints at the slow corner with the grade's derates, and ideal clocks. Overflow is from the global route that ``flow/place.tcl`` runs as a probe, with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4. It counts tracks over the adjusted capacity.

Starting point
--------------

The first run used the flow as it was found. Placement repaired slew and capacitance only, so no path was ever sized for timing. The worst path (``runs/place-setup-before.txt``) ran from a gain bank's port 1 read data into a group register of the corrector. Its two mux gates took 4.1 and 3.5 ns because the placer had put them and the register at the far west of the band and on the north core edge, hundreds of microns from each other. Nine cells that are not on a macro net stayed in the channels after five rounds of clearing, so the floorplan check failed.

The congestion map had two kinds of hot spot. Vertical overflow filled the 40 um control channels between the gain columns, from the inter-row channels down to the band. The nets there were the banks' read data, carried to bank mux gates at the mouth of the channel in the band. Horizontal overflow filled the east end of the band, where the ingress and splitter meet the corrector strip.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect
   * - Setup repair after legalisation, then a second repair that only sizes and buffers
     - no step repaired setup
     - WNS from -6.37 to +0.25 ns
   * - Clearing the channels before each repair, moving a cell towards the cells it connects to
     - the nearest channel edge could be hundreds of microns away, which undid the repair (WNS -10.86 ns)
     - the last clearing moves no cell
   * - Legalising a second time with the channels closed, holding the cells that may stand in them
     - legalisation pushed repaired cells into the channels, and the clearing then moved them again
     - no stray cell after any step
   * - Fence for the corrector's cells over the strip between the gain banks and the table array
     - the bank muxes settled at the middle of the banks and drew all read data through the control channels
     - vertical overflow from 3,134 to 1,095 tracks, horizontal up from 5,427 to 11,247
   * - Density 0.55 and three sites of padding on the ingress, splitter and corrector cells
     - the band holds the ingress and splitter at over 70% once repair has grown them, and cannot spread
     - overflow from 12,342 to 1,499 tracks
   * - The floorplan check follows inverter pairs as well as buffers along a chain
     - setup repair rebuffers the flops' outputs with inverter pairs, and the check reported 16 broken chains
     - the check passes, and an odd count of inverters still fails it

Tries that were dropped: a partial placement blockage over the band (read as a full blockage, so the band emptied and setup missed by 22 ns), a fence for the splitter as well (17,077 tracks), fences for staging and padding of staging (12,973 and 6,898 tracks), and routability-driven global placement (no change).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - As found
     - Final placement
   * - Setup WNS, TNS (ns)
     - -6.368, -368.9
     - +0.260, 0.0
   * - Overflow, tracks (met1, met2, met3, met4)
     - 11,746 (7,026, 3,085, 1,376, 259)
     - 2,056 (1,369, 303, 380, 4)
   * - Open logic region utilisation
     - 55.8%
     - 58.4%
   * - Cells outside the macro interface in channels
     - 9
     - 0
   * - Floorplan check
     - failed
     - passed

The final figures are from the probe with the clock trunk layers set to met4 and met5. The same placement probed with met3 to met5 for clocks gave WNS +0.213 ns and 1,499 tracks, and the spread between runs that differ only in such settings is several hundred tracks. The remaining overflow lies at the mouths of the inter-row channels on the corrector strip and at the east end of the band (``runs/place-congestion.txt``). The router reports every one of those gcell edges as having free tracks, so the overflow is against the adjusted capacity only. The target of zero overflow at placement was not reached.

Run route-ports later added a buffer on every port before the first repair (``runs/route-final.rst``). Its placement gave +0.214 ns, 2,439 tracks and 58.2%, and the floorplan check passed on it.

Repair raises the open logic region utilisation from 55.8% to 58.4%, inside the 55 +/- 4% of the floorplan check but near its top.

The power grid still gives 29 warnings for met4 straps that end beside the SRAM halos without a via to met5 (``flow/pdn.tcl``). Each of these strap pieces crosses further met5 straps along its length. This was judged from the warning positions and the strap pitches and was not checked strap by strap.
