ERU floorplan
=============

The ERU is one flat level with 14 SRAM macros. They take about half of the die, so the floorplan is mostly the packing of the macros with their pin channels. The logic fills what is left, sized from the synthesized cell area so that the open logic region is placed at 55%. The flow scripts (``flow/floorplan.tcl``) derive every size below from the netlist and ``flow/settings.tcl``. Nothing is typed in as a coordinate.

Macros and channels
-------------------

Every face of both SRAM types has pins. Data and port 0 addresses are on the south face, port 1 read data on the north face, port 0 control on the west face and port 1 control on the east face. The macros are therefore placed unrotated (R0, MX, MY or R180), so that their met4 supply pins run north to south under the met5 straps. Each data face gets a 60 um channel and each control face a 40 um channel, including the faces toward the core edge. Adjacent macros share a channel.

.. list-table::
   :header-rows: 1

   * - Block
     - Macros
     - Arrangement
     - Size with channels (um)
   * - Gain bank, north
     - banks 0 to 3 (32x512)
     - 2 columns by 2 rows
     - 1486.2 x 1013.1
   * - Gain bank, south
     - banks 4 to 7 (32x512)
     - 2 columns by 2 rows
     - 1486.2 x 1013.1
   * - Table and staging array
     - depth table and 5 staging words (32x256)
     - 2 columns by 3 rows
     - 1079.6 x 1432.5

Each SRAM top edge is moved to the nearest position 0.8 um above a multiple of 6.9 um, away from the core edge, because that offset is known to route on sky130. The sizes above leave one 6.9 um step for each macro row.

The west gain column is mirrored (MY) in the north block, so that both columns face their port 0 control into the shared vertical channel. The south block is mirrored about the x axis (MX and R180), so that in both blocks the port 0 face, which carries 72 pins, faces the band between them and the port 1 face, with 35 pins, faces the core edge. The horizontal channels between the rows open east onto the corrector strip, where the bank capture registers are placed. The staging macros are R0. Their port 0 (write) control faces west toward the corrector and their port 1 (read) control faces east toward the precompute. The depth table takes the south-west slot of the array, next to the corrector strip and level with the band.

Channels carry soft placement blockages. After global placement, logic that is not wired to a macro pin is moved out of the channels, and legalisation is repeated. Taps, buffers and the cells on macro nets may stay.

Regions
-------

You read the die from west to east in data-flow order:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Position
   * - Band
     - ingress, splitter, registers
     - between the two gain blocks, at the middle of the west edge
   * - Corrector strip
     - corrector, bank capture registers, staging control
     - full height, between the gain blocks and the array
   * - East region
     - precompute, lanes, formatter
     - east strip and the area south of the array, one L-shaped region

The corrector's cells are fenced into the corrector strip, over the full core height, during global placement, so that the bank muxes and capture registers are placed where the inter-row channels and the band open onto the strip. The fence is lifted after global placement, because it kept repair and clock buffers out of the strip. The ingress, splitter and corrector cells carry three sites of padding on each side during placement, because the band cannot spread and timing repair grows its cells by about a third. Placement runs at a density of 0.55.

Cells are assigned to a region by their unit. Synthesis keeps hierarchical names on registers only, so every other cell takes the unit of the nearest named register in the netlist. The open area of each region is its cell area divided by the target utilisation less the tap share (0.46 um of tap every 28 um of row, 1.6%). The core height is then solved so that the die is 1.4 times as wide as it is high, with a 20 um ring margin.

Outline
-------

The outline is fixed at RTL freeze (commit ``14ff2c9``). It is derived from the frozen netlist by ``flow/floorplan.tcl`` as follows, and every figure below comes from run final, the layout of the flow at commit ``614e8dc`` (``runs/route-signoff.rst``). The final layout, run trunk-met5, has the same outline, macro places and regions, since its changes begin at the power grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells, registers
     - 86,422, 17,146
   * - Synthesized cell area
     - 0.919 mm2
   * - Cell area with scan flops
     - 1.026 mm2
   * - Band and corrector strip cells
     - 0.244 mm2 (24%)
   * - East region cells
     - 0.782 mm2 (76%)
   * - Growth from buffering and repair to placement
     - 7%, measured on run both-modes (58.6% placed against 55% planned)
   * - Macro area
     - 3.421 mm2
   * - Core
     - 3065.4 x 2178.7 um
   * - Die
     - 3105.4 x 2218.7 um, 6.890 mm2, aspect 1.400
   * - Band height
     - 125.0 um
   * - Corrector strip width
     - 139.6 um
   * - East strip width
     - 360.1 um
   * - Open logic region utilisation, placed
     - 55.2%

Each region's open area is its scan cell area times 1.07, divided by 55% less the tap share, so that the placed cells, with the buffers and repairs of placement, fill the region at the target. The core height is then solved for the 1.4 aspect ratio with the macro blocks and channels fixed. The die is 1.6% inside the 7 mm2 outline. A larger netlist will not fit with this arrangement at 55%. In that case the arrangement has to change, not the utilisation.

Pins
----

``in_*`` are placed on met3 at the west edge, within the band. ``out_*`` are placed on met3 at the middle of the east edge. Clocks, resets, ``test_mode`` and the scan ports are placed on met2 within 150 um of the middle of the south edge, where the clock root sits.

Power grid
----------

The grid (``flow/pdn.tcl``) has met1 rails, met4 straps (1.6 um every 54.28 um, shared with signals) and met5 straps (3.2 um every 54.4 um for each net, so that a VDD and a VSS strap alternate 27.2 um apart). A met4/met5 ring 4 um outside the core carries the block's supply pins, and so does the last 5 um of every met5 strap at the west and east die edges, where the straps end. The ring's met5 sides are the north and south ones, so with the ring alone as the feed the current reached the centre through the thin met4 straps, and the centre memory dropped 3.2%. The met5 straps pass over the SRAMs and are joined to their met4 ``vccd1`` and ``vssd1`` pins.

The met5 pitch is set by the clock trunks, which share met5 with the straps. A trunk wire at double width and spacing is 3.2 um wide and keeps 3.2 um from every other shape, so one wire needs 9.6 um between two straps and three wires need 22.4 um. The 24 um left between 3.2 um straps 27.2 um apart holds three. The earlier grid of 4.8 um straps 13.6 um apart left 8.8 um, in which no trunk wire fits, and the router then drew every met5 trunk run at the layer's own width. IR drop was 0.21% on that grid, against a limit of 3%, so the grid was thinned to the trunks' need.

Clock trunks
------------

The trunk nets, from the root to the last buffer level above the registers, carry a rule of double width and spacing on every layer. They are held to met4 and met5 in routing, vertical runs on met4 and horizontal runs on met5. The global router keeps a net with a non-default rule off met5, so the trunks are routed globally without their rule and the detailed router draws them with it. Near a cell pin, which lies on li1, the router drops through met1 to met3 and may draw the last micrometres at the layer's own width. The trunk report (``scripts/trunk_report.tcl``) counts every segment of every trunk net by layer, width and spacing, and judges every segment that does not lie wholly within 5 um of a pin of its net, where the router is not reaching a pin.

Clock tree plan
---------------

``core_clk`` must reach its 16,105 sinks (16,077 registers and the 28 memory clock pins) within 4.5 ns at the aged slow corner, with a skew of 0.6 ns and a slew of at most 0.40 ns at every pin of the tree. The specification defines these figures (Clock targets). The root is the ``core_clk`` pin at the middle of the south edge, and every sink lies behind one of ten unit clock gates or, for 506 ungated registers, directly on the root net.

.. image:: eru-units.png
   :width: 100%

The picture shows the final layout, run trunk-met5, with the cells coloured by unit, the memories in grey, the trunk nets in white, the clock buffers as small white squares and the unit gates as yellow ones. ``make readme-picture`` draws it from the final DEF with ``scripts/unit_picture.py``, which also writes the README's small copy.

The tree that the flow builds (``flow/cts.tcl``) is the tree builder's, with a trunk buffer after each unit gate. A designed tree was planned and tried against it, and it is described here with its budget, because its measurements show why the targets are missed on this floorplan.

Designed tree
~~~~~~~~~~~~~

Each unit gate is moved to the centre of its registers, so that its leaf tree spreads evenly around it. The ungated registers are split into two groups by place, and each group gets a tap of the same depth as a gate: a clock buffer in the place of the gate, at the centre of the group. The taps are grouped under branch buffers, as few as keep each branch buffer's load (wire at double width plus pins) within what a ``clkbuf_16`` drives at a 0.35 ns slew. Each branch buffer is driven from a root buffer at the ``core_clk`` pin by a chain of three equal steps, east along the south rows and then north, so that every tap is four trunk buffers from the port. Each trunk buffer is the smallest clock buffer that drives its estimated load (0.22 fF/um of wire, from the sign-off extraction of the trunk nets of run trunk-met5) at a 0.35 ns slew. The builder then builds only the leaf trees, from each gate and tap, to one common target.

Budget
~~~~~~

The longest branch runs from the pin (x = 1560 um) to the east units (scorer, precompute, formatter, staging), 2.9 mm of trunk. The table gives its stages with the graded slow Liberty at the loads planned, and the aged delay with the late cell derate of 1.1235. The branch buffer's load is 0.9 mm of wire to four gates and their clock pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Delay (ns)
     - Aged delay (ns)
     - Output slew (ns)
     - Sum, aged (ns)
   * - Root, at the pin
     - clkbuf_16
     - 0.22
     - 0.508
     - 0.571
     - 0.350
     - 0.571
   * - Chain step 1
     - clkbuf_16
     - 0.22
     - 0.567
     - 0.637
     - 0.350
     - 1.209
   * - Chain step 2
     - clkbuf_16
     - 0.22
     - 0.568
     - 0.638
     - 0.350
     - 1.846
   * - Branch, four taps 0.3 mm apart
     - clkbuf_16
     - 0.214
     - 0.561
     - 0.630
     - 0.342
     - 2.476
   * - Unit gate
     - sdlclkp_4
     - 0.015
     - 0.428
     - 0.481
     - 0.116
     - 2.957
   * - Leaf root
     - clkbuf_16
     - 0.20
     - 0.445
     - 0.500
     - 0.321
     - 3.457
   * - Leaf middle
     - clkbuf_8
     - 0.10
     - 0.502
     - 0.564
     - 0.281
     - 4.021
   * - Leaf, about 40 registers
     - clkbuf_16
     - 0.114
     - 0.425
     - 0.477
     - 0.201
     - 4.498

Eight stages give 4.50 ns. The wire of the three chain steps adds 17 ps more with the net derate, most of it on the last step's 0.97 mm of met4 at double width (90 ohm), so the longest branch comes to 4.52 ns and does not close at 4.5 ns with a leaf tree of three levels. It closes only where a branch's leaf tree has two levels or its trunk one step less. A leaf tree of three levels covers a unit whose registers lie within about 0.5 mm of its gate. The figures here, like the target, leave out the pin's driver (0.16 to 0.18 ns in the runs below). The skew budget is 0.6 ns: the trunk brings the taps within about 0.25 ns of each other, so the leaf trees must agree to within 0.35 ns.

Measured against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~

The designed tree was built at the tree stage and timed there on placement estimates, with the grade's derates (run designed-trunk, commit ``9618891``). The trunk came within 10% of the plan: the east branch reached its gates at 2.39 ns with the pin's driver (0.16 ns), against 2.46 ns planned without it, and each chain step took 0.50 to 0.55 ns against 0.64 ns planned, because the placement estimate reads less wire than 0.22 fF/um. The leaf trees missed the plan by up to a factor of two:

.. list-table::
   :header-rows: 1

   * - Gate or tap
     - Sinks
     - Gate and leaf tree (ns), planned 2.01
     - Latest sink (ns)
     - Cause of a difference over 10%
   * - formatter
     - 617
     - 1.56
     - 3.95
     - compact unit, 0.8 by 0.13 mm
   * - precompute, lanes, scorer
     - 1,701 to 2,404
     - 1.91 to 2.29
     - 4.19 to 4.62
     - lane 3 (+14%) and the scorer (+11%) span 1 mm or more
   * - ungated group of the band
     - 163
     - 2.58
     - 4.65
     - FIFO read side and parser registers along the band
   * - splitter
     - 1,116
     - 2.95
     - 5.10
     - registers along 1.1 mm of the corrector strip
   * - ungated group of the strip
     - 343
     - 3.30
     - 5.45
     - parser and reset registers along the strip and in the band
   * - staging
     - 889
     - 3.79
     - 6.21
     - five memory clock pins round the array, 1.1 mm from the gate
   * - corrector
     - 1,676
     - 4.06
     - 6.51
     - nine memory clock pins across the west half, 1.5 mm from the gate

The builder balances each leaf tree to its farthest sink, so a gate whose memories lie far from its registers delays all its registers with them. Moving the root east to x = 2640 um, where the longest trunk falls from 2.9 to 2.1 mm, left the corrector branch as it was (run root-east: latest sink 6.42 ns, spread 2.76 ns). Building the leaf trees in the flow as well, by grouping each level's loads under buffers sized for them, gave 3 to 10 levels and a latest sink at 9.11 ns (run own-leaves, commit ``65d9459``). A copy of each unit's gate for every group of its sinks within 900 um, with early taps brought up by buffers, spread the sinks by 0.92 ns at the tree stage and, routed, missed by more than the builder's tree (run gate-copies: insertion 6.27 ns, skew 1.86 ns) with setup at -0.97 ns. Its registers of one lane under different copies shared no clock path, and the grade's late derate (1.1235 against 0.95 early) costs about 15% of every unshared clock path in setup slack. The builder's own tree, with the gates where placement puts them, reaches its latest sink at 4.98 ns at the tree stage and 6.05 ns after routing (run trunk-met5), so the flow keeps it. The records are in ``runs/clock-tree-plan.rst``.

The targets need a tree that is shallow, with every unit's sinks within about 0.5 mm of a gate, and shared, so that registers that exchange data keep one clock path until late. On this floorplan the corrector's nine memories and the staging's five lie up to 1.5 mm from the registers that share their gate, and no tree tried meets both. Placing each unit's memories beside the registers that read them is the change that the runs point to. It moves the macro arrangement derived above and has not been tried.

Scan
----

Every flop is swapped to its muxed-scan twin after the floorplan (``flow/scan_swap.tcl``). After the first global placement the flops are stitched by location (``flow/scan_stitch.tcl``). Chain 15 holds the ``fe_clk`` domain. The ``core_clk`` flops are cut into 15 slabs from west to east, and each chain runs north along the west half of its slab and back south along the east half, so that both ends lie near the south edge. No chain crosses between clocks, so no lockup latch is needed.

Each chain ends on a flop whose asynchronous reset or set comes from its own domain's reset, so that ``scan_out`` is defined from reset on in functional mode. A flop qualifies when the logic ahead of its reset pin starts from its own reset port, and otherwise only from ``test_mode`` and flops of its own clock. Synchroniser stages never qualify. Each chain takes the free qualifying flop nearest its ``scan_out`` pin, even from another slab, and ends on it. The long hop to that flop is then a shift path, and the functional path from it to the port stays as short as the placement allows. The core chains therefore differ by a few flops in length (1,060 to 1,073 in run scan-tail). ``scan_en`` drives a root buffer, one branch buffer per chain and one leaf buffer per 40 flops. The chain order is written to ``build/eru/scan_chains.txt``.

Placement
---------

Placement (``flow/place.tcl``) places globally for timing, stitches the scan chains, buffers the ports, repairs slew and capacitance, and then repairs setup twice, the second time by sizing and buffering only. After each repair the cells are legalised twice, the second time with the channels closed and the cells that may stand in them held in place. Logic that still stands in a channel is moved towards the cells it connects to. The figures below are from the placement of run trunk-met5 (``runs/trunk-clock.rst``), the final layout, at the slow corner with the layout's constraints, the grade's derates and ideal clocks. The placement runs that led to the flow are recorded in ``runs/place-closing.rst`` and ``runs/route-signoff.rst``. Congestion comes from a global route run as a probe, with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Open logic region utilisation
     - 55.4%
   * - Scan chains
     - 16, longest 1,073 flops
   * - Setup WNS, TNS (slow corner)
     - +0.296 ns, 0.0 ns
   * - Global route overflow against the adjusted capacity
     - 1,358 tracks on 1,137 gcell edges
   * - Global route overflow against the real capacity
     - none

The picture is drawn by ``flow/picture.tcl`` (``make picture``) from ``build/eru/place.def`` and is not committed.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` (``make check_floorplan``) reads the placed DEF, the chain list and ``flow/settings.tcl``, prints each figure and fails on any miss or missing input. It checks:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Outline
     - at most 7 mm2, aspect 1.4 +/- 0.05
   * - Macros
     - 14, orientation R0, MX, MY or R180
   * - Channels
     - 60 um on data faces and 40 um on control faces, to other macros and the core edge
   * - Cells in channels
     - taps, buffers, inverters and cells on macro nets only
   * - Open logic region
     - 55% +/- 4%
   * - Pins
     - ``in_*`` mid-west and ``out_*`` mid-east on met3, others south
   * - Routing layers
     - signals on met1 to met4, none on met5
   * - Scan
     - 16 chains of at most 1,300 flops, chain 15 on ``fe_clk``, every flop in a chain, each chain connected from ``scan_in`` to ``scan_out`` through buffers and pairs of inverters, and ending on a flop with an asynchronous reset or set that no tie cell drives

It was run on a copy of the placed DEF with one gain bank turned to R90, and failed on the orientation and on the channel to its neighbour, as it should. It was also run on a copy of the placed DEF with one inverter put in front of a flop's scan input in chain 0, and failed on that chain, as it should. On the global placement of run scan-tail with the earlier stitch, whose chains ended on flops without a reset, it failed on the chain tails with 0 of 16 (``runs/scan-tail.rst``).
