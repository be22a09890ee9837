ERU interface
=============

This document gives what you see at the ports and in the registers of the ERU: the ports, the packet and record formats, the registers, and the outcome wherever two requests meet on one address or resource. The function behind them is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - fe_clk
     - in
     - 1
     -
     - Front-end clock, 62.5 MHz
   * - fe_rst_n
     - in
     - 1
     - async
     - fe_clk domain reset, active low
   * - core_clk
     - in
     - 1
     -
     - Core clock, 104 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core_clk domain reset, active low
   * - in_valid
     - in
     - 1
     - fe_clk
     - Input beat valid
   * - in_ready
     - out
     - 1
     - fe_clk
     - Input beat accepted
   * - in_data
     - in
     - 64
     - fe_clk
     - Input beat
   * - out_valid
     - out
     - 1
     - core_clk
     - Output beat valid
   * - out_ready
     - in
     - 1
     - core_clk
     - Output beat accepted
   * - out_data
     - out
     - 64
     - core_clk
     - Output beat
   * - test_mode
     - in
     - 1
     - static
     - Bypasses the reset synchronisers
   * - scan_en
     - in
     - 1
     - shift clock
     - Scan shift enable. While it is high every unit clock gate is open. At 0, in capture and in operation, each gate follows its unit's enable.
   * - scan_in
     - in
     - 16
     - shift clock
     - Scan chain inputs; chain 15 is the fe_clk chain
   * - scan_out
     - out
     - 16
     - shift clock
     - Scan chain outputs, low in the RTL until the chains are stitched, then each driven by a flop with a reset

A beat is transferred at a rising clock edge at which valid and ready are both high. Valid does not wait for ready. Once valid is high it stays high, with the beat unchanged, until the beat is transferred; the ERU keeps this rule on ``out_*`` and expects it on ``in_*``. Packets are framed by the length that their first beat gives, so there is no last signal.

Input packets
-------------

Bits 63:60 of a packet's first beat give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 1
     - Event
     - 1 + ceil(hit count / 2)
   * - 2
     - Configuration write
     - 2
   * - 3
     - Readback request
     - 1
   * - other
     - Malformed, dropped and counted
     - 1

Event header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Timestamp
   * - 35:32
     - Hit count, 1 to 8; 0 or above 8 makes a one-beat malformed packet
   * - 59:36
     - Ignored
   * - 63:60
     - 1

Hits follow two to a beat: hit i is in beat 1 + i div 2, in bits 31:0 for even i and 63:32 for odd i. The upper half of the last beat of an odd count is ignored.

.. list-table::
   :header-rows: 1

   * - Hit bits
     - Field
   * - 11:0
     - Drift time, in drift ticks
   * - 23:12
     - Amplitude
   * - 31:24
     - Anode pixel, 0 to 241

Pixel p lies at column p mod 22 and row p div 22. An event with a pixel above 241 is dropped and counted in MALFORMED.

Configuration write and readback request header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Ignored
   * - 43:32
     - Address
   * - 47:44
     - Target: 0 register, 1 depth table, 2 gain table
   * - 59:48
     - Ignored
   * - 63:60
     - 2 (write) or 3 (readback)

A configuration write's second beat carries the data in bits 31:0; bits 63:32 are ignored. A packet with a target above 2, or with a depth-table address above 255, is dropped whole and counted in MALFORMED.

Output records
--------------

Bits 63:60 of every record's first beat give its type: 1 for a cone record (three beats) and 2 for a readback response (one beat).

Cone record:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 31:0
     - Timestamp of the event
   * - 0
     - 34:32
     - Interaction count, 2 to 4
   * - 0
     - 35
     - Path: 0 kinematic, 1 lanes
   * - 0
     - 40:36
     - Index of the chosen ordering (lane path); 0 or 1 as the first interaction's staging index (kinematic path)
   * - 0
     - 59:41
     - 0
   * - 0
     - 63:60
     - 1
   * - 1
     - 31:0
     - First interaction
   * - 1
     - 63:32
     - Second interaction
   * - 2
     - 15:0
     - Total energy in keV, the sum of every deposit
   * - 2
     - 31:16
     - 0
   * - 2
     - 62:32
     - Score, the chosen ordering's sum of weighted squared residuals (0 on the kinematic path)
   * - 2
     - 63
     - 0

An interaction in a record has the staging format with bits 31:29 at 0: column in bits 4:0, row in 8:5, depth in 15:9 (sixteenths of the pixel pitch) and energy in 28:16 (keV).

Readback response:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Data
   * - 43:32
     - Address
   * - 47:44
     - Target
   * - 59:48
     - 0
   * - 63:60
     - 2

Registers
---------

Target 0 addresses the registers. A readback of an address that is not listed returns 0, and a write to it, or to a read-only register, has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - read
     - 0x45525501
     - Identification
   * - 0x001
     - WEIGHT_SECOND
     - read, write
     - 0x40
     - Bits 7:0, weight of the vertex at the second interaction. Bits 31:8 are ignored on a write and read as 0.
   * - 0x002
     - WEIGHT_THIRD
     - read, write
     - 0x40
     - Bits 7:0, weight of the vertex at the third interaction. Bits 31:8 are ignored on a write and read as 0.
   * - 0x010
     - EVENTS_IN
     - read
     - 0
     - Well-formed event packets parsed
   * - 0x011
     - MALFORMED
     - read
     - 0
     - Packets dropped by the parser, including one cut by an fe reset
   * - 0x012
     - SPLIT_DROPS
     - read
     - 0
     - Events with one interaction or more than four
   * - 0x013
     - KINEMATIC_DROPS
     - read
     - 0
     - Two-interaction events that fail the kinematic test both ways
   * - 0x014
     - RECORDS_OUT
     - read
     - 0
     - Cone records sent

Counters are 32 bits and wrap. A core reset clears them and the weights. Target 1 addresses the depth table (0 to 255) and target 2 the gain table (0 to 4095), in the formats that the specification gives. Neither reset changes the tables, whose contents are unknown after power-up.

Order and outcome
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration write, then events
     - Every event after the write in the input stream uses the new value, and no event before it does.
   * - Table write against event reads on the same table port
     - The write uses port 0 alone for one cycle at the table's read stage, so the two never meet.
   * - Readback after writes
     - A readback returns the value after every earlier write in the stream, and before any later one.
   * - Readback of a counter
     - EVENTS_IN, MALFORMED and SPLIT_DROPS count exactly the packets ahead of the readback in the stream. RECORDS_OUT counts the cone records whose last beat was sent before the response. KINEMATIC_DROPS counts every rejected event ahead of the readback, and may also count rejected events that follow it.
   * - Two-interaction record against lane-path records
     - Order is kept within each path. A two-interaction record may leave ahead of an earlier event's lane-path record. A lane-path record never leaves ahead of the record of an earlier two-interaction event. At a record boundary a waiting two-interaction record goes first.
   * - Readback response against records
     - A response leaves after the lane-path records of every earlier event and before those of every later event. At a record boundary a waiting two-interaction record goes first. Otherwise its order against two-interaction records is free.
   * - Vertex-weight write against events in the lanes
     - Each event is scored with the weights in force at its place in the stream, even if a write follows it into the scorer.
   * - Staging read and write of one row
     - Never in one cycle: a full FIFO accepts no write until a read has freed a row.
   * - Backpressure on out_*
     - Records wait. When the staging FIFO has fewer than 16 free entries, in_ready falls once the FIFO fills. No record or entry is lost.
   * - Core reset during a table write
     - The write either completes with its address and data or does not happen. No other word changes.
   * - Core reset alone
     - Every event and configuration entry in flight is lost and sends nothing. The counters and weights return to their reset values. out_valid is low from the reset's assertion until after its release. The FIFO is emptied, and the rest of a packet cut on the fe side is accepted and discarded.
   * - fe reset alone
     - The FIFO is emptied and in_ready is low. A packet that the parser had started is dropped and counted in MALFORMED. Entries already parsed go on to their records.
   * - Transfer in the first cycle after a reset
     - in_ready is low until both sides have left reset and flush, so no beat is accepted early. It is low at least at the first four fe_clk edges after either reset is released. out_ready is ignored while out_valid is low.

Resets
------

Each reset must be held low for at least 8 fe_clk cycles (128 ns). Either reset may be asserted at any time, alone or with the other.

Integration rules
-----------------

- The head-link block must be reset with ``core_rst_n``, because a core reset can cut a record part-way.
- The front-end aggregator must be reset with ``fe_rst_n``, and its first beat after the reset must be a packet header. The ERU cannot find the packet boundary in a stream that an fe reset cut.
- The output delay of 4.8 ns on out_* and the input delay of 7.2 ns on in_* are counted from the mean arrival of the ERU's clock at its registers. The head-link block and the aggregator must be clocked from a tree balanced to that arrival.
