ERU specification
=================

The event reconstruction unit (ERU) is the Compton event reconstructor of a CZT gamma camera's module controller. It takes hit packets from the front-end aggregator on ``fe_clk``, groups the triggered pixels of each event into interactions, corrects depth and energy from per-pixel tables, finds the most likely scatter sequence, and sends list-mode cone records to the head-link block on ``core_clk``. It is one flat level, ``eru``, on sky130hd with 14 sky130 SRAM macros, closed at 104 MHz at the long-life grade.

This document gives the function, the arithmetic to the bit, the pipeline, the clocks, resets and modes, and the physical plan. What you see at the ports and in the registers is specified in the interface document, which you should read beside this one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core_clk
     - 104 MHz (9.62 ns) at ss, 1.60 V, 100 C, aged
   * - fe_clk
     - 62.5 MHz (16.0 ns), asynchronous to core_clk
   * - Scan shift
     - 20 MHz (50 ns) on both clocks
   * - Vertex-check lanes L
     - 4 (the architecture takes 2 to 5)
   * - Throughput
     - one four-interaction event every 48/L core cycles (12 at L = 4). No other mix of entries has a rate target.
   * - Two-interaction latency
     - at most 30 core cycles (budget 22)
   * - Tables
     - depth 242 x 32 bits, gain and offset 4096 x 32 bits
   * - Event staging
     - 256 entries of 160 bits
   * - Outline
     - rectangle near 1.4:1, at most 7 mm2, 55% utilisation of the open logic region

Data flow
---------

An event packet enters through the asynchronous FIFO and is parsed into one entry. The splitter groups its hits into interactions. The corrector converts each interaction's drift time to depth and its summed amplitude to energy. The entry is written into the staging FIFO. From staging, two-interaction events take the short kinematic path, and three- and four-interaction events take the lane path through the precompute and the scorer lanes. The formatter sends the records of both paths on ``out_*``.

Configuration writes and readback requests travel through the same pipeline as entries of their own, in stream order. Each takes effect at the unit that holds its register or table, so a write affects every event after it in the stream and no event before it, and a readback returns the value after every earlier write.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Ingress
     - eru_ingress, eru_async_fifo, eru_parser
     - fe and core
     - Packet framing on the fe side, 16-entry asynchronous FIFO, packet parser
   * - Splitter
     - eru_splitter
     - core (gated)
     - Adjacency of up to eight hits, connected components, charge sums
   * - Corrector
     - eru_corrector
     - core (gated)
     - Depth and gain tables, two interactions a cycle
   * - Staging
     - eru_staging
     - core (gated)
     - 256-entry FIFO in five macros, dispatch to the two paths, weights
   * - Registers
     - eru_regs
     - core
     - Vertex weights and identification
   * - Precompute
     - eru_precompute, eru_sqrt
     - core (gated)
     - Pairwise separation vectors and lengths
   * - Scorer
     - eru_scorer, eru_lane, eru_kinematic
     - core (gated per lane, and one gate for issue, minimum and kinematic logic)
     - L vertex-check lanes, running minimum, kinematic test
   * - Formatter
     - eru_formatter
     - core (gated)
     - Cone records and readback responses onto out_*

Ingress
-------

The fe side writes every accepted beat into a FIFO of 16 words of 64 bits. Its pointers cross in Gray code through three-stage synchronisers. ``in_ready`` comes from an fe_clk register. It is high when the FIFO has room and neither side is in reset or flushing.

The fe side also tracks the packet framing with a beat counter that only ``fe_rst_n`` resets. It decodes the length of each packet from the header beat (see the interface document). After a flush caused by a core reset, the fe side accepts and discards the remaining beats of the packet that was cut, so the core only sees whole packets.

Because in_ready is registered, it can still be high in the first fe_clk cycle of a flush. A beat accepted in that cycle is not written, and the rest of its packet is discarded.

The parser reads one beat per cycle from the FIFO and builds one entry per packet. It emits the entry in the cycle after the packet's last beat is read. It reads the first beat of a packet only while the staging FIFO reports room (at least 16 free entries), so the pipeline from the parser to staging never stalls. After an event entry with three or more hits the parser leaves one cycle without an entry, because the corrector takes two cycles for an event with more than two interactions.

The parser checks each packet. A packet of unknown type, an event with a hit count of 0 or more than 8, an event with a pixel above 241, a configuration packet with a target above 2, or a depth-table address above 255 is dropped and counted in MALFORMED. The parser counts every well-formed event packet in EVENTS_IN. It fills in the data of a readback of ID, EVENTS_IN and MALFORMED, and sets it to 0 for every other readback, which a later unit may fill in.

The FIFO read port is named ``read_valid``, ``read_ready`` and ``read_data`` on the instance ``u_ingress.u_fifo``. Latency is measured from it.

Splitter
--------

Pixel p lies at column p mod 22 and row p div 22. Two hits are adjacent when their columns and their rows each differ by at most one (eight neighbours; two hits on one pixel are adjacent). The interactions of an event are the connected components of this relation over its hits.

Each interaction takes:

- amplitude: the sum of its hits' amplitudes (15 bits);
- pixel and drift time: those of its hit with the largest amplitude, the lowest hit index on a tie.

Interactions are numbered in the order of their lowest hit index. An event with one interaction, or with more than four, is dropped and counted in SPLIT_DROPS. The splitter fills in the data of a readback of SPLIT_DROPS. Its latency is 3 cycles for every entry.

Corrector
---------

The depth table holds one word per pixel:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - t0, drift-time offset in drift ticks
   * - 27:12
     - k, depth per drift tick, unsigned, 16 fraction bits
   * - 31:28
     - not used by the corrector, stored and read back like the other bits

Depth is computed as follows, in units of a sixteenth of the pixel pitch (7 bits)::

    diff  = max(drift - t0, 0)                  12 bits
    depth = min((diff * k) >> 16, 127)

The gain table is addressed by ``pixel * 16 + (depth >> 3)`` (12 bits). Bits 11:9 select one of the eight 512-word banks and bits 8:0 the row.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - gain, keV per amplitude unit, unsigned, 14 fraction bits
   * - 31:16
     - offset in keV, two's complement

Energy in keV (13 bits)::

    energy = min(max(((amplitude * gain) >> 14) + offset, 0), 8191)

The corrector takes two interactions a cycle: interaction A of a pair reads on port 0 of each table and interaction B on port 1. Interactions 0 and 1 form the first pair, and 2 and 3 the second pair one cycle later. The stages are: depth address, depth read, depth multiply (2), gain address, gain read with a 4:1 bank mux and register beside each group of four banks, 2:1 bank mux, energy multiply-add (2). The latency is 9 cycles for an entry with up to two interactions and 10 for one with three or four.

Each address stage drives the macro pins from the registers of the stage before, through multiplexers only, and the macro's input registers close the stage. A configuration write to a table is issued on port 0 at that table's read stage, in the cycle that the write entry occupies there, so no event ahead of it reads the new value and every event behind it does. The write ends at the corrector and is not written into staging. A readback of a table word reads port 0 at the same stage and carries the data on. Entries for the register target pass through the corrector unchanged. The corrector expects no entry in the cycle after an event with more than two interactions, and an assertion checks it.

Staging word
~~~~~~~~~~~~

The corrector writes each entry as five 32-bit words. Word 0 is the event's timestamp, or the data of a configuration entry. Words 1 to 4 hold interactions 0 to 3 in this format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - column (0 to 21)
   * - 8:5
     - row (0 to 10)
   * - 15:9
     - depth
   * - 28:16
     - energy in keV
   * - 29
     - present
   * - 31:30
     - entry kind, in word 1 only (0 event, 1 register write, 2 readback); 0 in words 2 to 4

A configuration entry has word 2 bits 11:0 as the address and bits 15:12 as the target, and the other words zero apart from the kind.

Staging
-------

The staging FIFO holds 256 entries in five 256 x 32 macros, one word each. Port 0 writes and port 1 reads. A read and a write never address one row in the same cycle. The corrector's output register drives the staging write data, and the write chip select and row come from registers with the synchronously asserted reset, kept beside the pointers. Port 0 of each of the five macros is selected only to write an entry, exactly once for each entry, and each write goes to the row after the one before (modulo 256). After a core reset the rows start again. A row stays occupied until its entry leaves the head register, and data that arrives while the head cannot leave is read again. Staging expects no entry while it is full, and an assertion checks it.

The read side takes the entry at the head and sends it to one of two paths:

- a two-interaction event goes to the kinematic path;
- every other entry goes to the lane path, through a queue of four entries, so that a lane-path entry leaves the head while the lanes are busy and a two-interaction entry behind it is not held.

The vertex weight registers (in eru_regs) are written when a register write leaves staging, and a readback of them takes its data there. Register writes end at staging. The lane path carries three- and four-interaction events and readbacks, and the scorer ignores any other entry. Each event on the lane path carries a copy of the weights in force when it left staging, and is scored with that copy. So a weight write affects exactly the events behind it in the stream, even while earlier events are still in the precompute and the lanes.

Precompute
----------

Positions are ``x = column * 16``, ``y = row * 16`` and ``z = depth``, so x, y and z share one unit. For each pair i < j of the event's interactions the precompute gives the separation vector and its length::

    (dx, dy, dz) = p_j - p_i                    10, 9 and 8 bits, signed
    sq           = dx^2 + dy^2 + dz^2           18 bits
    len          = floor(sqrt(16 * sq))         11 bits, in units of 1/64 pitch

The square root is pipelined. An event has up to six pairs. Entries other than events pass through in order. The precompute takes a new event every cycle in which its output is accepted.

Vertex check
------------

An ordering of an event's n interactions (n = 3 or 4) is a permutation of their staging indices. Orderings are numbered in lexicographic order, so ordering 0 of a four-interaction event is (0, 1, 2, 3) and ordering 23 is (3, 2, 1, 0). A three-interaction event has 6 orderings and one vertex each, at its second interaction. A four-interaction event has 24 orderings with a vertex at the second and at the third interaction.

For a vertex at b between a and c in an ordering::

    d_in  = p_b - p_a,  d_out = p_c - p_b       from the pair vectors, with sign
    L_in, L_out                                 the pair lengths
    E     = sum of the deposits from b onwards  15 bits
    E'    = E - E_b                             14 bits
    G     = 16 * dot(d_in, d_out)               23 bits, signed
    Q     = E * E'                              29 bits
    C     = Q - 511 * E_b                       30 bits, signed
    R     = G * Q - C * L_in * L_out            53 bits, signed
    P     = L_in * L_out * Q                    51 bits

R is the residual cos(geometric) - cos(Compton) scaled by P, and no lane holds a divider. R is normalised by the leading one of P and a reciprocal of P's mantissa::

    if P = 0:  N = 32767
    else:
      k     = floor(log2(P))
      Rs    = clamp(R * 2^(20 - k), -2^23, 2^23 - 1)      arithmetic shift, floor
      j     = six bits of P below its leading one          (P * 2^(6 - k)) mod 64
      recip = floor((2^22 + 64 + j) / (129 + 2 j))         64-entry table, 16448 to 32514
      N     = clamp(floor(Rs * recip / 2^23), -32767, 32767)

N is the residual in units of 1/4096. Rs never falls below -2^23 and N stays within +/-32514, so only the upper limit of the Rs clamp can act, and the RTL leaves out the others. A shift alone leaves an error factor between 1 and 4 after squaring, which changes the chosen first hit in a few per cent of events. The reciprocal table removes most of it: over 100,000 simulated three- and four-interaction events the fixed-point scorer picks the same first hit as an exact floating-point scorer in 99.4% of events, and the same first and second hit in 99.3%, against 95.4% for a shift alone (run record "Fixed-point scorer agreement"). Most of the remaining difference comes from the floored pair lengths.

Each vertex adds ``(N * N * w) >> 8`` to the ordering's score, where w is WEIGHT_SECOND for the vertex at the second interaction and WEIGHT_THIRD for the vertex at the third. A score has 31 bits and cannot overflow.

The running minimum keeps the first ordering with the least score: a later ordering replaces the held one only if its score is strictly less. The chosen ordering's first and second interactions go into the cone record, with its score and index.

Lane schedule
~~~~~~~~~~~~~

Each of the L lanes takes one ordering and checks its vertices in consecutive cycles, so a lane accepts a four-interaction ordering every two cycles and a three-interaction ordering every cycle. Orderings issue continuously across event boundaries: a lane that is free in an event's last round takes the next event's first ordering. Each lane therefore holds two event copies, and every ordering carries a one-bit event tag. Each lane's event copies are loaded through a registered repeater from the precompute's output, and are kept as separate registers in synthesis. An event's minimum closes when its last ordering retires, and the results of the lanes are combined by a pipelined tree ahead of the single-cycle compare-select.

A four-interaction event occupies 48 lane cycles, so L lanes take 48/L cycles per event in a long run of such events. Non-event entries on the lane path (readbacks) keep their order with the records of the events around them.

Kinematic path
~~~~~~~~~~~~~~

A two-interaction event with deposits E_0 and E_1 and ``E = E_0 + E_1`` accepts interaction a as the first hit when::

    E_a * (511 + 2 E) <= 2 E^2

If both interactions pass, the one with the smaller deposit is first, and interaction 0 on a tie. Above about 400 keV a forward scatter deposits less than the absorption that follows it, so this is the likelier order. If one passes, it is first. If neither passes, the event is dropped and counted in KINEMATIC_DROPS. The test takes two cycles.

Formatter
---------

Records leave on two paths. Order is kept within each path, and a two-interaction record may leave ahead of the record of an earlier event that is still in the lanes. Readback responses keep stream order with the lane path. The formatter holds one record of each path in a register of its own, so its ready outputs come from flops and out_ready reaches no other unit. At each record boundary it sends a held kinematic-path record first, and otherwise the held lane-path record or response. Two-interaction events arrive at most once per two fe_clk beats (3.33 core cycles) and a record takes three, so the lane path still gets through. The formatter fills in the data of a readback of RECORDS_OUT and KINEMATIC_DROPS when it sends the response.

Pipeline and latency
--------------------

Latency is counted in core cycles from the cycle in which an event's last beat is read from the FIFO to the cycle in which ``out_valid`` is high with the first beat of its record, with ``out_ready`` high and an empty staging FIFO.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Parser, entry register
     - 1
   * - Splitter
     - 3
   * - Corrector
     - 9
   * - Staging write, read address, read capture
     - 3
   * - Kinematic test
     - 2
   * - Formatter input and output registers
     - 2
   * - Wait behind one record already being sent
     - 3
   * - Parser gap after a large event
     - 1
   * - Total (bound 30)
     - 24

Seen at the ports, under the same conditions, the first beat of the record follows the fe_clk edge that accepts the event's last beat by at most 34 core_clk edges, because the FIFO crossing and the read take four.

Resets
------

Each reset asserts asynchronously in its own domain and releases through eru_reset_sync. In the core, each unit then takes the reset through a register of its own (eru_reset_stage), placed among its flops, so the release reaches every unit one edge later and on the same edge. The other domain sees it as a synchronous flush through eru_sync, never as an asynchronous reset. The Gray pointer synchronisers have three stages and the flush synchronisers two, so a flush always reaches a side before the other side's pointer jump does.

A core reset alone clears the whole core: events and configuration entries in flight are lost, the counters return to 0 and the weights to their reset values. The table contents are kept. The fe side sees a flush that empties the FIFO, and then discards the rest of a packet that was cut.

An fe reset alone clears the fe side and the FIFO. The core's parser sees a flush and returns to idle. A packet that it had started is dropped and counted in MALFORMED. Entries that the parser had already emitted go on.

Every register that can reach a table macro's inputs (chip select, write enable, address, data, and the stages before them from the parser on) takes a synchronously asserted reset from a two-stage synchroniser of ``core_rst_n`` and a register in each unit (eru_sync_reset_stage). A write that has reached the macro's port registers then completes, and a write behind it is cleared whole, since all its bits are cleared on one edge. The synchronised reset takes five core edges to reach those registers. The unit clock gates of the splitter and corrector are held open while that reset is asserted.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 8 fe_clk cycles (128 ns, 13.3 core cycles). A core reset starts two chains at its assertion, and they run in parallel. Its flush reaches the fe side and clears in_ready within four fe_clk edges (64 ns): two through the flush synchroniser, one to clear the write pointer and in_ready, and one for the handshake in flight. The synchronously asserted reset of the table path takes five core edges (48.1 ns, 3.0 fe_clk cycles). The longest chain is therefore four fe_clk edges, and with two cycles of margin for a synchroniser that resolves late the total of six stays under the 8 required.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk
     - fe_clk
     - Case analysis
   * - func
     - 9.62 ns
     - 16.0 ns
     - test_mode = 0, scan_en = 0
   * - shift
     - 50 ns
     - 50 ns
     - test_mode = 1, scan_en free

``test_mode`` is static and bypasses the reset synchronisers. ``scan_en`` selects shift or capture, and the unit clock gates are open while it is high (see Clock gating). Scan uses muxed scan flops in 16 chains of at most 1,300 flops, one of them for the fe_clk domain. Flops are swapped after the floorplan and stitched by location after global placement. No chain ends on a synchroniser stage. Every chain ends on a flop that its own domain's reset clears or sets, so ``scan_out`` is defined from reset on in functional mode.

Clock gating
------------

Each unit (splitter, corrector with its macros, staging, precompute, each lane, the scorer's issue, minimum and kinematic logic, formatter) has a unit clock gate, placed beside the unit with a trunk buffer after it, so its branch of the tree stops when it is idle. A unit's gate is enabled while the unit holds a valid entry, while an entry is on its way in, and, for every unit but the formatter, during a core reset. The formatter's gate stays closed in a reset. The precompute, lane and scorer gates take the reset term from a register beside the gate (eru_gate_reset), which holds the gate open for one cycle after release. Only the FIFO read side, the parser, the staging pointers and the registers run ungated.

Each gate is a ``sky130_fd_sc_hd__sdlclkp_4`` whose test enable (``SCE``) is driven from ``scan_en``, which holds it open for scan shift. In scan capture ``scan_en`` is 0, and the unit's functional enable controls the gate as in operation, so a stuck enable, its reset term included, changes the capture response.

The gates stand beside their units and not at the clock root. An enable formed in a unit and taken to a gate at the root would cross the die against a clock about 3 ns earlier than that of the registers that launch it, and it missed setup by 3 ns when built so. The tree from the root to the gates is therefore not gated, and the idle power target is measured with it running (see the design review, Unit clock gates beside their units).

Every gate but the formatter's must be enabled from the sixth core_clk edge of a core reset until the reset is released, because the synchronised reset of the table path reaches the splitter and corrector on the fifth edge.

Once the ERU is idle, every unit gate is closed. Count from the later of the last beat taken on ``in_*`` and the last beat sent on ``out_*``, with ``in_valid`` low and every record due sent. From the 32nd core cycle on, every unit clock enable must be low, and it stays low until ``in_valid`` rises or a reset is asserted. The last entry to pass is one that ends without a record (a configuration write or a dropped event), and it needs at most 24 of those cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - FIFO crossing and read
     - 4
   * - Parser
     - 1
   * - Splitter
     - 3
   * - Corrector, three or four interactions
     - 10
   * - Staging write, read address, read capture
     - 3
   * - Kinematic test
     - 2
   * - Clock gate latch
     - 1
   * - Total (bound 32)
     - 24

Note that entries which end without a record and wait in staging behind a record held by ``out_ready`` leave only after it, one after another, so each adds to the count.

Clock targets
-------------

The insertion delay of ``core_clk`` is the latest arrival of its rising edge at a ``core_clk`` sink, counted from the edge at the input of the driver that the constraints put in front of the ``core_clk`` pin (a ``buf_4``). A sink is a register clock pin or a memory clock pin, 16,105 in all. Arrivals are read with the corner's graded library, the grade's late derates (1.1235 on cells and 1.05 on nets at the slow corner) and the layout's wires, extracted with the kit's maximum, nominal or minimum rules at the slow, typical or fast corner by the open extractor that sign-off runs. The driver's delay into the pin's load (0.16 to 0.23 ns at the slow corner, by the tree's first stage) is part of the figure, because the timer puts it on the pin's net and the clock target script counts from the pin's own arrival. The skew is the latest of these arrivals less the earliest. It is a spread of late arrivals over all sinks, with no early derate and no common-path credit, so it bounds the difference of late arrivals between any two sinks. The early derate and the on-chip variation between a launch and a capture path are left to the setup and hold checks. The slew limit of 0.40 ns holds at every pin of the clock network: buffers, gates and the sinks' clock pins, the slower of rise and fall.

The limits (insertion delay 4.5 ns, skew 0.6 ns, slew 0.40 ns) hold in both modes at every corner, and ``make clock-targets`` measures each mode at each corner on the final layout.

Every trunk net, from the root to the last buffer level above the registers, is drawn on met4 and met5 at double width and spacing. The trunk report judges each of its wire segments, and leaves out only a segment that lies wholly within 5 um of a pin of its net. A cell's clock pin lies on li1, so the router must leave the trunk layers to reach it and draw the last micrometres of the way down at the lower layers' own width, and 5 um covers that way down and no more. The report also gives the share of all trunk wire, pin access included, so that the exclusion cannot hide wire.
