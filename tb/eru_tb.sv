// ERU top-level testbench
`timescale 1ns / 1ps

module eru_tb;
  import eru_ref_pkg::*;
  import eru_stimulus_pkg::*;
  import eru_bench_pkg::*;

  // The model and the packet builders are classes, because Verilator inlines every module task and function
  // into each call site, and the C++ of this bench then grows past what the compiler takes in reasonable time.

  // Expected record on one output path
  typedef struct {
    result_t result;
    int seq;
    bit optional;
    bit measure;
    longint accept_cycle;
  } expect_t;

  // Packet taken by the model, kept until its outcome is known
  typedef struct {
    result_t result;
    int seq;
    realtime accept_time;
  } taken_t;

  localparam realtime FE_HALF_NS = 8.0;

  // Treat a packet whose last beat was taken 160 ns before an fe reset as parsed, and a header taken 120 ns
  // before as started. Both hold only while the FIFO does not back up, so no reset test stalls out_ready.
  localparam realtime SETTLE_NS = 160.0;
  localparam realtime PARSE_NS = 120.0;

  // Allow in_ready to stay high for the flush synchroniser's two fe_clk edges and its own register after
  // core_rst_n falls, with one edge of margin.
  localparam int CORE_FLUSH_GRACE = 4;

  // Every unit clock gate is closed this many core cycles after the last beat taken and the last record sent
  localparam int IDLE_CYCLES = 32;

  // Ports
  logic core_clk = 0, fe_clk = 0;
  logic core_rst_n = 1, fe_rst_n = 1;
  logic in_valid = 0, in_ready, out_valid, out_ready = 0;
  logic [63:0] in_data = 0, out_data;
  logic [15:0] scan_out;

  eru dut (.*, .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000));

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 9.62;
  realtime fe_phase = 0;
  int errors = 0;
  bit started = 0;

  eru_model model = new();
  eru_stimulus stim = new();
  eru_source source = new();

  function automatic int unsigned random32();
    return stim.random32();
  endfunction

  function automatic int random_range(int low, int high);
    return stim.random_range(low, high);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Source state
  int packet_gap = 0;
  int source_gap_percent = 0;
  int source_inner_gap_percent = 0;
  int next_seq = 0;
  logic [63:0] taking_beats[$];
  realtime header_time = 0;
  bit header_live = 0;
  int header_epoch = 0;
  int core_epoch = 0;
  int packets_accepted = 0;

  // Model bookkeeping
  bit model_enabled = 1;
  bit vector_mode = 0;
  bit measure_latency = 0;
  expect_t kinematic_queue[$];
  expect_t lane_queue[$];
  taken_t taken_log[$];
  int confirmed_seq = -1;

  // Clock and cycle counts
  longint core_cycle = 0;
  int core_reset_fe_edges = 0;

  // Sink state
  int ready_mode = 0;
  int ready_percent = 100;
  int stall_left = 0;
  logic [63:0] record_beats[$];
  longint record_first_cycle = -1;
  longint pending_first_cycle = -1;
  bit held_valid = 0;
  logic [63:0] held_data = 0;
  int records_out = 0;
  int records_total = 0;
  int responses_total = 0;
  int kinematic_records = 0;
  int lane_records = 0;
  longint latency_max = -1;
  int latency_count = 0;
  longint lane_first_cycles[$];
  bit record_lane_cycles = 0;

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.62;
    stim.seed(seed);
    fe_phase = 0.5 + (random32() % 15000) / 1000.0;
    $display("eru_tb: test %s, seed %0d, core_clk %0.3f ns, fe_clk phase %0.3f ns", test_name, seed,
             period_ns, fe_phase);

    // Assert both resets with an edge, so that four-state simulators reset the flops before the first clock
    #0.1;
    core_rst_n = 0;
    fe_rst_n = 0;
    started = 1;
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(fe_phase);
        forever #(FE_HALF_NS) fe_clk = ~fe_clk;
      end
    join_none
  end

  // Watchdog
  initial begin
    #(4_000_000);
    fail("watchdog: the run did not finish in 4 ms");
    finish_run();
  end

  // Packet builders
  task automatic send_packet(logic [63:0] beat[$]);
    idle_expected = 0;
    source.add(beat, packet_gap);
  endtask

  task automatic send_write(int target, int address, logic [31:0] data);
    send_packet(stim.write_packet(target, address, data));
  endtask

  task automatic send_read(int target, int address);
    send_packet(stim.read_packet(target, address));
  endtask

  task automatic send_event(logic [31:0] hit[$]);
    send_packet(stim.event_packet(hit));
  endtask

  task automatic send_random_event(int interactions, int hits);
    send_packet(stim.event_packet(stim.make_event(interactions, hits)));
  endtask

  function automatic int pool_pixel(int row, int column);
    return stim.pool_pixel(row, column);
  endfunction

  task automatic write_pool_tables();
    packet_queue_t packet;
    for (int r = 0; r < stim.pool_rows; r++)
      for (int c = 0; c < stim.pool_columns; c++) begin
        packet = stim.table_writes(pool_pixel(r, c));
        foreach (packet[i]) send_packet(packet[i]);
      end
  endtask

  // Source: valid is held with its beat until taken
  always @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      in_valid <= 0;
      if (!fe_reset_handled) begin
        fe_reset_handled = 1;
        fe_reset_take();
      end
    end else begin
      fe_reset_handled = 0;
      if (in_valid && in_ready) begin
        take_beat(in_data);
        if (source.take()) begin
          // Keep the next packet's own gap where it is the longer
          if (source_gap_percent > 0 && random_range(1, 100) <= source_gap_percent) begin
            int extra;
            extra = random_range(1, 6);
            if (extra > source.gap) source.gap = extra;
          end
        end else if (source_inner_gap_percent > 0 && random_range(1, 100) <= source_inner_gap_percent) begin
          source.gap = random_range(1, 3);
        end
      end
      if (source.next_valid(in_valid, in_ready)) begin
        in_valid <= 1;
        in_data <= source.beats[0];
      end else begin
        in_valid <= 0;
      end
    end
  end

  // Input checks
  always @(posedge fe_clk) begin
    if (!core_rst_n) core_reset_fe_edges++;
    else core_reset_fe_edges = 0;
    if (started && core_cycle > 0) begin
      if (!fe_rst_n && in_ready !== 1'b0) fail("in_ready is not low during an fe reset");
      if (core_reset_fe_edges > CORE_FLUSH_GRACE && in_ready !== 1'b0)
        fail("in_ready is not low during a core reset");
      if (fe_rst_n && core_rst_n && $isunknown(in_ready)) fail("in_ready is unknown");
    end
  end

  // Take one accepted beat into the model
  task automatic take_beat(logic [63:0] beat);
    if (source.sent == 0) begin
      taking_beats.delete();
      header_time = $realtime;
      header_live = core_rst_n;
      header_epoch = core_epoch;
    end
    taking_beats.push_back(beat);
    if (source.sent + 1 == source.lengths[0]) begin
      packets_accepted++;
      if (header_live && header_epoch == core_epoch && core_rst_n && model_enabled) take_packet_model();
    end
  endtask

  task automatic take_packet_model();
    taken_t taken;
    expect_t entry;
    taken.result = model.take_packet(taking_beats);
    taken.seq = next_seq++;
    taken.accept_time = $realtime;
    if (taken.result.uncertain && !taken.result.response)
      fail("bench: an event reads a table word that the bench does not know");
    taken_log.push_back(taken);
    entry.result = taken.result;
    entry.seq = taken.seq;
    entry.optional = 0;
    entry.measure = measure_latency;
    entry.accept_cycle = core_cycle;
    if (taken.result.outcome == OUTCOME_KINEMATIC) kinematic_queue.push_back(entry);
    if (taken.result.outcome == OUTCOME_LANE) lane_queue.push_back(entry);
  endtask

  // fe reset alone: what the parser had not taken may be lost
  bit fe_reset_handled = 1;

  task automatic fe_reset_take();
    int maybe;
    bit partial, partial_old;
    partial = source.sent > 0;
    partial_old = partial && ($realtime - header_time) > PARSE_NS && header_live && header_epoch == core_epoch;

    source.restart();
    if (!core_rst_n || !model_enabled) return;

    maybe = 0;
    foreach (taken_log[i]) begin
      if (taken_log[i].seq <= confirmed_seq || $realtime - taken_log[i].accept_time > SETTLE_NS) continue;
      maybe++;
      for (int c = 0; c < COUNTERS; c++) model.count_min[c] -= taken_log[i].result.delta[c];
      model.cut_write(taken_log[i].result);
      if (taken_log[i].result.weight_write) fail("bench: a weight write is in flight at an fe reset");
      foreach (kinematic_queue[k]) if (kinematic_queue[k].seq == taken_log[i].seq) kinematic_queue[k].optional = 1;
      foreach (lane_queue[k]) if (lane_queue[k].seq == taken_log[i].seq) lane_queue[k].optional = 1;
    end
    if (partial || maybe > 0) model.count_max[COUNT_MALFORMED]++;
    if (partial_old && maybe == 0) model.count_min[COUNT_MALFORMED]++;
    $display("eru_tb: fe reset at %0.1f ns, %0d packets may be lost, cut packet %0d", $realtime, maybe, partial);
  endtask

  // Core reset: everything in flight is lost, the tables stay
  always @(negedge core_rst_n) begin
    core_epoch++;
    if (model_enabled) begin
      foreach (taken_log[i]) if (taken_log[i].seq > confirmed_seq) model.cut_write(taken_log[i].result);
      model.core_reset();
    end
    taken_log.delete();
    kinematic_queue.delete();
    lane_queue.delete();
    record_beats.delete();
    records_out = 0;
    held_valid = 0;
    pending_first_cycle = -1;
  end

  // Count core_clk edges in a core reset away from the rising edges that the design checks sample
  always @(negedge core_clk) reset_edges = core_rst_n ? 0 : reset_edges + 1;

  // Output ready patterns
  function automatic bit next_ready();
    case (ready_mode)
      1: return random_range(1, 100) <= ready_percent;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if (random_range(1, 100) <= 3) stall_left = random_range(20, 400);
        return random_range(1, 100) <= 80;
      end
      3: return 0;
      default: return 1;
    endcase
  endfunction

  // Sink and output checks
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      if (out_valid !== 1'b0) fail("out_valid is not low during a core reset");
      held_valid = 0;
    end else if (started) begin
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (out_valid === 1'b1 && $isunknown(out_data)) fail("out_data is unknown while out_valid is high");
      if (held_valid && out_valid !== 1'b1) fail("out_valid fell before its beat was taken");
      if (held_valid && out_data !== held_data)
        fail($sformatf("out_data changed before it was taken: %h to %h", held_data, out_data));
      if (out_valid === 1'b1 && record_beats.size() == 0 && pending_first_cycle < 0)
        pending_first_cycle = core_cycle;
      held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = out_data;
      if (out_valid === 1'b1 && out_ready === 1'b1) take_out_beat(out_data);
    end
    out_ready <= next_ready();
  end

  // Collect the beats of one record
  task automatic take_out_beat(logic [63:0] beat);
    int length;
    if (record_beats.size() == 0) begin
      record_first_cycle = pending_first_cycle;
      pending_first_cycle = -1;
    end
    record_beats.push_back(beat);
    length = record_length(record_beats[0]);
    if (record_beats.size() == length) begin
      if (record_beats[0][63:60] != 4'h1 && record_beats[0][63:60] != 4'h2)
        fail($sformatf("record of unknown type: %h", record_beats[0]));
      else check_record();
      record_beats.delete();
    end
  endtask

  // Next expected record of a path, past those that a reset may have lost
  function automatic bit next_expected(ref expect_t queue[$], output expect_t entry);
    while (queue.size() > 0 && queue[0].optional && !record_matches(queue[0].result, record_beats))
      void'(queue.pop_front());
    if (queue.size() == 0) return 0;
    entry = queue.pop_front();
    return 1;
  endfunction

  task automatic check_record();
    bit kinematic, found;
    string path_name;
    expect_t entry;
    kinematic = record_beats[0][63:60] == 4'h1 && record_beats[0][35] == 1'b0;
    path_name = kinematic ? "kinematic" : "lane";
    if (record_beats[0][63:60] == 4'h1) begin
      records_out++;
      records_total++;
      if (kinematic) kinematic_records++;
      else lane_records++;
    end else begin
      responses_total++;
    end
    if (!model_enabled && !vector_mode) return;

    if (kinematic) found = next_expected(kinematic_queue, entry);
    else found = next_expected(lane_queue, entry);
    if (!found) begin
      fail({"unexpected ", path_name, "-path record:", record_text(record_beats)});
      return;
    end
    if (entry.seq > confirmed_seq) confirmed_seq = entry.seq;
    while (taken_log.size() > 0 && taken_log[0].seq <= confirmed_seq) void'(taken_log.pop_front());

    if (!record_matches(entry.result, record_beats)) begin
      fail({$sformatf("record mismatch on the %s path, packet %0d\n    expected:", path_name, entry.seq),
            $sformatf(" %h", entry.result.beat[0]),
            entry.result.response ? "" : $sformatf(" %h %h", entry.result.beat[1], entry.result.beat[2]),
            "\n    received:", record_text(record_beats)});
      return;
    end
    if (entry.result.response) check_response(entry.result);

    // Latency from the last beat taken on in_* to the record on out_*
    if (kinematic && entry.measure && record_first_cycle >= 0) begin
      longint latency;
      latency = record_first_cycle - entry.accept_cycle;
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency > 30) $display("eru_tb: port-to-port latency %0d for %h", latency, record_beats[0]);
    end
    if (!kinematic && record_beats[0][63:60] == 4'h1 && record_lane_cycles)
      lane_first_cycles.push_back(record_first_cycle);
  endtask

  task automatic check_response(result_t r);
    longint data, low, high;
    data = record_beats[0][31:0];
    if (r.records_out) begin
      low = records_out;
      high = records_out;
    end else if (r.table_read) begin
      bit found;
      found = r.uncertain;
      for (int i = 0; i < r.alternatives; i++) if (r.alternative[i] == record_beats[0][31:0]) found = 1;
      if (!found)
        fail($sformatf("readback of table %0d word %0d gave %h, expected %h", r.table_target, r.table_address,
                       record_beats[0][31:0], r.alternative[0]));
      if (r.uncertain || r.alternatives > 1) model.resolve(r.table_target, r.table_address, record_beats[0][31:0]);
      return;
    end else begin
      low = r.data_min;
      high = r.data_max < 0 ? model.count_max[COUNT_KINEMATIC] : r.data_max;
    end
    if (data < low || data > high)
      fail($sformatf("readback of register %h gave %0d, expected %0d to %0d", record_beats[0][43:32], data, low,
                     high));
  endtask

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit = 400000);
    int waited;
    waited = 0;
    while ((source.beats.size() > 0 || in_valid) && waited < limit) begin
      @(posedge fe_clk);
      waited++;
    end
    if (waited >= limit) fail("source could not send its packets");
  endtask

  function automatic int mandatory_left();
    int left;
    left = 0;
    foreach (kinematic_queue[i]) if (!kinematic_queue[i].optional) left++;
    foreach (lane_queue[i]) if (!lane_queue[i].optional) left++;
    return left;
  endfunction

  // Wait until the source is empty and every expected record has left
  task automatic drain(int limit = 60000);
    int waited;
    wait_sent();
    waited = 0;
    while ((mandatory_left() > 0 || record_beats.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d kinematic and %0d lane-path records did not leave", kinematic_queue.size(),
                     lane_queue.size()));
      foreach (kinematic_queue[i]) $display("    missing: %h", kinematic_queue[i].result.beat[0]);
      foreach (lane_queue[i]) $display("    missing: %h", lane_queue[i].result.beat[0]);
    end
    wait_core(IDLE_CYCLES);
    idle_expected = 1;
    wait_core(60 - IDLE_CYCLES);
    kinematic_queue.delete();
    lane_queue.delete();

    // Once every record has left and the pipeline is idle, every write has passed the corrector
    taken_log.delete();
    if (next_seq > 0) confirmed_seq = next_seq - 1;
  endtask

  // Resets
  int resets_released = 0;
  int resets_with_access = 0;

  // Count releases with a beat waiting, so that in_valid is high in the first cycle after the reset
  task automatic count_release();
    resets_released++;
    if (source.beats.size() > 0) resets_with_access++;
  endtask

  task automatic reset_pulse(bit core, bit fe, realtime length_ns);
    idle_expected = 0;
    if (core) core_rst_n = 0;
    if (fe) fe_rst_n = 0;
    #(length_ns);
    if (core) core_rst_n = 1;
    if (fe) fe_rst_n = 1;
    count_release();
  endtask

  task automatic start_up();
    core_rst_n = 0;
    fe_rst_n = 0;
    model.power_up();
    stim.pool_row = random_range(0, 11 - stim.pool_rows);
    stim.pool_column = random_range(0, 22 - stim.pool_columns);
    write_pool_tables();
    #(20.0 + random_range(0, 4000) / 100.0);
    reset_pulse(1, 1, 128.0 + random_range(0, 3) * 16.0 + 0.25);
  endtask

  // Read back every listed register and a few unlisted addresses
  task automatic read_all_registers();
    int address[14] = '{'h000, 'h001, 'h002, 'h010, 'h011, 'h012, 'h013, 'h014, 'h003, 'h00f, 'h015, 'h020,
                        'h800, 'hfff};
    foreach (address[i]) send_read(0, address[i]);
  endtask


  // Wait until staging is full and in_ready stays low
  task automatic wait_staging_full(int edges, int limit = 200000);
    int low, waited;
    low = 0;
    waited = 0;
    while (low < edges && waited < limit) begin
      @(posedge fe_clk);
      if (in_valid && !in_ready) low++;
      else low = 0;
      waited++;
    end
    if (waited >= limit) fail("staging did not fill");
    else $display("eru_tb: in_ready low for %0d fe_clk cycles at %0.1f ns, staging is full", edges, $realtime);
  endtask

  task automatic send_mixed_event();
    case (random_range(0, 9))
      0, 1, 2: send_random_event(2, random_range(2, 4));
      3, 4, 5: send_random_event(3, random_range(3, 6));
      default: send_random_event(4, random_range(4, 8));
    endcase
  endtask

  task automatic read_counters();
    for (int address = 'h010; address <= 'h014; address++) send_read(0, address);
  endtask

  // Sustained four-interaction events from a full staging FIFO
  task automatic test_workload();
    int skip, span;
    real mean;
    start_up();
    drain();

    $display("eru_tb: filling staging with out_ready low");
    ready_mode = 3;
    for (int i = 0; i < 420; i++) send_random_event(4, 8);
    wait_staging_full(200);
    lane_first_cycles.delete();
    record_lane_cycles = 1;
    ready_mode = 0;
    drain(200000);
    record_lane_cycles = 0;

    // Mean spacing of records that left back to back
    skip = 20;
    span = 200;
    if (lane_first_cycles.size() < skip + span + 1) begin
      fail($sformatf("only %0d lane-path records to measure", lane_first_cycles.size()));
    end else begin
      mean = real'(lane_first_cycles[skip + span] - lane_first_cycles[skip]) / span;
      $display("FIGURE cycles_per_event %0.2f", mean);
      $display("FIGURE lanes %0d", eru_pkg::LANES);
      if (mean * eru_pkg::LANES > 48.0 + 0.01)
        fail($sformatf("%0.2f cycles per event with %0d lanes exceeds 48 lane cycles", mean, eru_pkg::LANES));
    end

    // Idle window for power
    ready_mode = 0;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_core(2100);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // Isolated lane-path events whose chosen ordering has a vertex product Rs * recip within 2^13 of a multiple of
  // 2^23, below it and above it, with that ordering in every lane. A stuck or flipped bit of either partial product
  // of N then carries into N and changes the score. Few random events come this close, so many are drawn and scored
  // for each one sent.
  task automatic send_carry_events(int per_lane, int limit = 200000);
    localparam longint FRACTION = longint'(1) << 23;
    localparam longint MARGIN = longint'(1) << 13;
    logic [31:0] hit[$];
    int found[eru_pkg::LANES][2];
    int tries, needed, chosen, count, lane, side;
    longint fraction;
    foreach (found[i, j]) found[i][j] = 0;
    needed = eru_pkg::LANES * 2 * per_lane;
    tries = 0;
    while (needed > 0 && tries < limit) begin
      tries++;
      hit = stim.make_event(random_range(3, 4), random_range(4, 8));
      count = model.score_event(hit, chosen);
      if (count < 3) continue;

      // After a drain every lane is free, so ordering k issues to lane k mod L
      lane = chosen % eru_pkg::LANES;
      side = -1;
      // Skip a vertex with N within 1 of 0, whose weighted square can hide a step of one
      for (int v = 0; v < count - 2 && side < 0; v++) begin
        if (model.chosen_forced[v] || model.chosen_residual[v] > -2 && model.chosen_residual[v] < 2) continue;
        fraction = model.chosen_product[v] & (FRACTION - 1);
        if (fraction >= FRACTION - MARGIN && found[lane][0] < per_lane) side = 0;
        else if (fraction < MARGIN && found[lane][1] < per_lane) side = 1;
      end
      if (side < 0) continue;
      found[lane][side]++;
      needed--;
      send_event(hit);
      drain();
    end
    $display("eru_tb: %0d carry events from %0d candidates", eru_pkg::LANES * 2 * per_lane - needed, tries);
    if (needed > 0) fail($sformatf("bench: %0d carry events were not found in %0d candidates", needed, tries));
  endtask

  // Two-, three- and four-interaction traffic with latency checks
  task automatic test_mixed();
    start_up();
    drain();
    ready_mode = 0;
    measure_latency = 1;

    $display("eru_tb: isolated two-interaction events");
    for (int i = 0; i < 12; i++) begin
      send_random_event(2, random_range(2, 4));
      drain();
    end

    $display("eru_tb: one four-, four three-, then back-to-back two-interaction events");
    for (int round = 0; round < 3; round++) begin
      send_random_event(4, 8);
      repeat (4) send_random_event(3, random_range(3, 6));
      repeat (10) send_random_event(2, 2);
      drain();
    end

    $display("eru_tb: a two-interaction event right behind a four-interaction event");
    for (int gap = 0; gap < 3; gap++) begin
      send_random_event(4, 8);
      packet_gap = gap;
      send_random_event(2, 2);
      packet_gap = 0;
      drain();
      send_random_event(4, 8);
      send_random_event(3, 6);
      packet_gap = gap;
      send_random_event(2, 2);
      packet_gap = 0;
      drain();
    end
    measure_latency = 0;

    $display("eru_tb: chosen orderings near a carry into N, in every lane");
    send_carry_events(4);

    $display("eru_tb: random mixed traffic");
    source_gap_percent = 40;
    for (int i = 0; i < 240; i++) begin
      send_mixed_event();
      if (random_range(1, 100) <= 4) read_counters();
      if (random_range(1, 100) <= 2) send_random_event(1, random_range(1, 3));
    end
    read_all_registers();
    drain();

    $display("FIGURE port_latency_cycles %0d", latency_max);
    $display("eru_tb: %0d two-interaction latencies measured", latency_count);
    // The port figure adds the FIFO crossing (three synchroniser stages and the pointer register) to the bound
    if (latency_count == 0) fail("no two-interaction latency was measured");
    if (latency_max > 34) fail($sformatf("port-to-port latency %0d exceeds 30 cycles plus 4 for the crossing",
                                         latency_max));
  endtask

  task automatic send_pool_word(bit depth_word);
    int pixel;
    pixel = pool_pixel(random_range(0, stim.pool_rows - 1), random_range(0, stim.pool_columns - 1));
    if (depth_word) send_write(1, pixel, stim.depth_word());
    else send_write(2, pixel * 16 + random_range(0, 15), stim.gain_word());
  endtask

  task automatic read_pool_word();
    int pixel;
    pixel = pool_pixel(random_range(0, stim.pool_rows - 1), random_range(0, stim.pool_columns - 1));
    if (random32() % 2) send_read(1, pixel);
    else send_read(2, pixel * 16 + random_range(0, 15));
  endtask

  // Configuration traffic against a full staging FIFO
  task automatic test_config();
    logic [31:0] hit[$];
    start_up();
    drain();
    read_all_registers();
    drain();

    $display("eru_tb: writes to every register");
    send_write(0, 'h000, random32());
    send_write(0, 'h001, 32'(random_range(0, 255)));
    send_write(0, 'h002, random32());
    for (int a = 'h010; a <= 'h014; a++) send_write(0, a, random32());
    send_write(0, 'h003, random32());
    send_write(0, 'h7ff, random32());
    read_all_registers();
    for (int i = 0; i < 6; i++) send_mixed_event();
    drain();

    $display("eru_tb: weight write right behind a four-interaction event");
    for (int i = 0; i < 4; i++) begin
      hit = stim.make_event(4, 8);
      send_event(hit);
      send_write(0, random_range(1, 2), 32'(random_range(0, 255)));
      send_event(hit);
      send_random_event(3, 5);
      send_write(0, random_range(1, 2), 32'(random_range(0, 255)));
      send_event(hit);
    end
    drain();

    $display("eru_tb: configuration with out_ready held low");
    ready_mode = 3;
    for (int i = 0; i < 330; i++) begin
      case (random_range(0, 19))
        0, 1: send_write(0, random_range(1, 2), 32'(random_range(0, 255)));
        2: send_pool_word(1);
        3, 4: send_pool_word(0);
        5, 6: read_pool_word();
        7: send_read(0, random_range(0, 2));
        8: read_counters();
        9: begin
          hit = stim.make_event(4, 8);
          send_event(hit);
          send_write(0, 1, 32'(random_range(0, 255)));
          send_event(hit);
        end
        default: send_mixed_event();
      endcase
    end
    wait_staging_full(300);
    wait_core(2000);
    ready_mode = 1;
    ready_percent = 70;
    drain(200000);
    ready_mode = 0;
    read_all_registers();
    drain();

    $display("eru_tb: every table word written and read back");
    for (int a = 0; a < 256; a++) send_write(1, a, {4'h0, random32() & 32'h0fff_ffff});
    for (int a = 0; a < 4096; a++) send_write(2, a, random32());
    for (int a = 0; a < 256; a++) send_read(1, a);
    for (int a = 0; a < 4096; a++) send_read(2, a);
    for (int i = 0; i < 20; i++) send_mixed_event();
    read_all_registers();
    drain(400000);
  endtask

  // Long and random stalls on out_ready
  task automatic test_backpressure();
    start_up();
    drain();
    ready_mode = 2;
    source_gap_percent = 30;
    source_inner_gap_percent = 10;
    for (int i = 0; i < 500; i++) begin
      send_mixed_event();
      if (random_range(1, 100) <= 3) read_counters();
      if (random_range(1, 100) <= 2) send_random_event(random32() % 2 ? 1 : 5, 6);
      if (i % 100 == 50) begin
        wait_sent();
        ready_mode = 1;
        ready_percent = random_range(5, 60);
      end else if (i % 100 == 99) begin
        ready_mode = 2;
      end
    end
    read_all_registers();
    ready_mode = 1;
    ready_percent = 40;
    drain(400000);
  endtask

  // Two-hit event with the given amplitudes
  task automatic send_pair(int first_pixel, int first_amplitude, int second_pixel, int second_amplitude);
    logic [31:0] hit[$];
    hit.push_back(stim.hit_word(first_pixel, first_amplitude, random_range(0, 4095)));
    hit.push_back(stim.hit_word(second_pixel, second_amplitude, random_range(0, 4095)));
    send_event(hit);
  endtask

  // Malformed packets, drops and their counters
  task automatic test_malformed();
    logic [63:0] beat[$];
    logic [31:0] hit[$];
    int near_pixel, far_pixel;
    start_up();

    // Unit gain on two pixels so that energy equals amplitude
    near_pixel = pool_pixel(1, 1);
    far_pixel = pool_pixel(4, 7);
    for (int b = 0; b < 16; b++) begin
      send_write(2, near_pixel * 16 + b, 32'h0000_4000);
      send_write(2, far_pixel * 16 + b, 32'h0000_4000);
    end
    drain();
    read_all_registers();

    $display("eru_tb: unknown types");
    for (int t = 0; t < 16; t++) begin
      if (t >= 1 && t <= 3) continue;
      beat.delete();
      beat.push_back({4'(t), 60'(random32() * 64'h1_0000_0001)});
      send_packet(beat);
      send_mixed_event();
    end
    read_counters();

    $display("eru_tb: bad hit counts");
    for (int count = 9; count <= 16; count++) begin
      beat.delete();
      beat.push_back({4'h1, 24'(random32()), 4'(count % 16), random32()});
      send_packet(beat);
      send_mixed_event();
    end
    read_counters();

    $display("eru_tb: pixels above 241");
    for (int i = 0; i < 16; i++) begin
      hit = stim.make_event(random_range(2, 4), random_range(2, 8));
      hit[random_range(0, hit.size() - 1)][31:24] = 8'(242 + i % 14);
      send_event(hit);
      send_mixed_event();
    end
    read_counters();

    $display("eru_tb: bad targets and depth addresses");
    for (int t = 3; t < 16; t++) begin
      send_write(t, random_range(0, 4095), random32());
      send_read(t, random_range(0, 4095));
    end
    for (int i = 0; i < 8; i++) begin
      int address;
      address = i == 0 ? 256 : (i == 1 ? 4095 : random_range(256, 4095));
      send_write(1, address, random32());
      send_read(1, address);
      send_read(1, pool_pixel(random_range(0, stim.pool_rows - 1), random_range(0, stim.pool_columns - 1)));
    end
    send_mixed_event();
    read_counters();

    $display("eru_tb: one and more than four interactions");
    for (int i = 0; i < 6; i++) send_random_event(1, random_range(1, 4));
    for (int i = 0; i < 4; i++) send_random_event(5, random_range(5, 8));
    send_random_event(6, 6);
    read_counters();

    $display("eru_tb: kinematic test both ways");
    send_pair(near_pixel, 300, far_pixel, 362);
    send_pair(near_pixel, 362, far_pixel, 300);
    send_pair(near_pixel, 70, far_pixel, 70);
    send_pair(far_pixel, 400, near_pixel, 400);
    send_pair(near_pixel, 40, far_pixel, 1000);
    send_pair(near_pixel, 100, far_pixel, 60);
    drain();
    read_all_registers();
    drain();
  endtask

  // Build the expected records from the model files
  task automatic read_hex(string file_name, int digits, output logic [67:0] value[$], output bit found);
    int fd;
    string line;
    logic [67:0] word;
    value.delete();
    fd = $fopen(file_name, "r");
    found = fd != 0;
    if (!found) return;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" ||
                                line[line.len() - 1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.substr(0, 1) == "//") continue;
      if (line.len() != digits) begin
        fail({"vectors: unparsed line in ", file_name, ": ", line});
        continue;
      end
      word = 0;
      for (int i = 0; i < digits; i++) begin
        int nibble;
        byte c;
        c = line[i];
        if (c >= "0" && c <= "9") nibble = c - "0";
        else if (c >= "a" && c <= "f") nibble = c - "a" + 10;
        else if (c >= "A" && c <= "F") nibble = c - "A" + 10;
        else begin
          fail({"vectors: bad digit in ", file_name, ": ", line});
          nibble = 0;
        end
        word = (word << 4) | 68'(nibble);
      end
      value.push_back(word);
    end
    $fclose(fd);
  endtask

  function automatic expect_t file_record(logic [63:0] beat[3], int beats);
    expect_t entry;
    entry.result.response = beats == 1;
    entry.result.beats = beats;
    entry.result.records_out = 0;
    entry.result.table_read = 0;
    entry.result.data_min = beat[0][31:0];
    entry.result.data_max = beat[0][31:0];
    for (int i = 0; i < 3; i++) entry.result.beat[i] = beat[i];
    entry.seq = 0;
    entry.optional = 0;
    entry.measure = 0;
    entry.accept_cycle = 0;
    return entry;
  endfunction

  // Compare a record of the bench's model with the next of its path in the file
  function automatic void compare_file_record(string path_name, result_t r, ref expect_t file[$], ref int index,
                                              ref int disagree);
    if (index >= file.size() || file[index].result.beat[0] != r.beat[0] ||
        (!r.response && file[index].result.beat != r.beat)) begin
      if (disagree < 6 && index < file.size())
        $display("    %s record %0d: file %h %h %h, bench model %h %h %h", path_name, index, file[index].result.beat[0],
                 file[index].result.beat[1], file[index].result.beat[2], r.beat[0], r.beat[1], r.beat[2]);
      disagree++;
    end
    index++;
  endfunction

  task automatic test_vectors();
    logic [67:0] input_word[$], output_word[$];
    bit found_in, found_out;
    logic [63:0] packet[$];
    packet_queue_t stream;
    logic [63:0] beat[3];
    int position, disagree, model_kinematic, model_lane;
    expect_t file_kinematic[$], file_lane[$];

    read_hex("tests/cases/model_in.hex", 16, input_word, found_in);
    read_hex("tests/cases/model_out.hex", 17, output_word, found_out);
    if (!found_in || !found_out) begin
      fail("vectors: tests/cases/model_in.hex or model_out.hex is missing");
      return;
    end
    if (input_word.size() == 0 || output_word.size() == 0) begin
      fail("vectors: a vector file is empty");
      return;
    end
    $display("eru_tb: %0d input beats, %0d output beats", input_word.size(), output_word.size());

    // Group the expected beats into records per path
    position = 0;
    while (position < output_word.size()) begin
      int beats, path;
      path = output_word[position][67:64];
      beats = record_length(output_word[position][63:0]);
      for (int i = 0; i < 3; i++) beat[i] = 0;
      for (int i = 0; i < beats; i++) begin
        if (position + i >= output_word.size() || output_word[position + i][67:64] != 4'(path))
          fail("vectors: a record is cut in model_out.hex");
        else beat[i] = output_word[position + i][63:0];
      end
      position += beats;
      if (path == 0) file_kinematic.push_back(file_record(beat, beats));
      else file_lane.push_back(file_record(beat, beats));
    end

    // Compare the two reference models
    model.power_up();
    disagree = 0;
    model_kinematic = 0;
    model_lane = 0;
    position = 0;
    while (position < input_word.size()) begin
      result_t r;
      int length;
      length = stim.packet_length(input_word[position][63:0]);
      packet.delete();
      for (int i = 0; i < length && position + i < input_word.size(); i++) packet.push_back(input_word[position + i][63:0]);
      position += length;
      if (packet.size() != length) begin
        fail("vectors: the last packet of model_in.hex is cut");
        break;
      end
      stream.push_back(packet);
      r = model.take_packet(packet);
      if (r.outcome == OUTCOME_KINEMATIC) compare_file_record("kinematic", r, file_kinematic, model_kinematic, disagree);
      else if (r.outcome == OUTCOME_LANE) compare_file_record("lane", r, file_lane, model_lane, disagree);
    end
    if (model_kinematic != file_kinematic.size() || model_lane != file_lane.size()) disagree++;
    if (disagree > 0) fail($sformatf("vectors: the bench's model disagrees with model_out.hex on %0d records", disagree));
    else $display("eru_tb: the bench's model agrees with model_out.hex");

    // Run the stream through the design
    idle_expected = 0;
    model_enabled = 0;
    vector_mode = 1;
    core_rst_n = 0;
    fe_rst_n = 0;
    #(30.0);
    reset_pulse(1, 1, 160.25);
    wait_core(20);
    foreach (file_kinematic[i]) kinematic_queue.push_back(file_kinematic[i]);
    foreach (file_lane[i]) lane_queue.push_back(file_lane[i]);
    ready_mode = 1;
    ready_percent = 80;
    foreach (stream[i]) source.add(stream[i]);
    drain(400000);
  endtask

  // Wait until packet index has taken position beats
  task automatic wait_position(int index, int position, int limit = 40000);
    int waited;
    waited = 0;
    forever begin
      @(posedge fe_clk);
      #0.1;
      if (source.packets_done > index) begin
        fail($sformatf("bench: packet %0d left before beat %0d", index, position));
        return;
      end
      if (source.packets_done == index && source.sent == position) return;
      waited++;
      if (waited > limit) begin
        fail("bench: the packet to cut never reached its position");
        return;
      end
    end
  endtask

  // Queue readbacks so that a beat waits on in_* when the reset ends
  task automatic queue_access();
    send_read(0, 'h000);
    send_read(0, 'h010);
    send_read(0, 'h001);
  endtask

  function automatic realtime reset_length();
    return random32() % 2 ? 128.1 : 128.1 + random_range(0, 300);
  endfunction

  // Packet to be cut: a write to a word that no event reads, or an event
  task automatic send_cut_packet(int kind);
    case (kind)
      0: send_random_event(4, 8);
      1: begin
        if (random32() % 2) send_write(1, random_range(242, 255), random32());
        else send_write(2, random_range(3872, 3903), random32());
      end
      2: send_random_event(3, 6);
      default: send_random_event(2, 2);
    endcase
  endtask

  function automatic int cut_length(int kind);
    case (kind)
      0: return 5;
      1: return 2;
      2: return 4;
      default: return 2;
    endcase
  endfunction

  // Read back every table word that a cut write left open
  task automatic resolve_words();
    int count;
    count = 0;
    for (int a = 0; a < 256; a++)
      if (model.depth_candidates[a] > 0) begin
        send_read(1, a);
        count++;
      end
    for (int a = 0; a < 4096; a++)
      if (model.gain_candidates[a] > 0) begin
        send_read(2, a);
        count++;
      end
    if (count > 0) drain();
  endtask

  task automatic set_weights();
    send_write(0, 1, 32'(random_range(0, 255)));
    send_write(0, 2, 32'(random_range(0, 255)));
    drain();
  endtask

  // One reset cutting packet index at a beat position; which: 0 fe, 1 core, 2 both
  task automatic cut_at(int which, int kind, int position);
    int index;
    repeat (2) send_mixed_event();
    index = source.next_index();
    send_cut_packet(kind);
    repeat (3) send_mixed_event();
    if (random32() % 2) read_counters();
    wait_position(index, position);
    #(random_range(0, 140) / 10.0);
    queue_access();
    reset_pulse(which != 0, which != 1, reset_length());
  endtask

  task automatic after_reset();
    drain();
    resolve_words();
    if (random32() % 2) send_random_event(4, 8);
    read_all_registers();
    drain();
  endtask

  // Resets in mid-traffic, mid-packet and across the clock crossing
  task automatic test_resets();
    string reset_title[3] = '{"fe reset alone", "core reset alone", "both resets"};
    int index;
    start_up();

    // Write the spare words that cut writes aim at, since a read of a word never written gives X
    for (int a = 242; a < 256; a++) send_write(1, a, random32());
    for (int a = 3872; a < 3904; a++) send_write(2, a, random32());
    for (int i = 0; i < 10; i++) send_mixed_event();
    read_all_registers();
    drain();

    for (int which = 0; which < 3; which++) begin
      $display("eru_tb: %s at every beat position", reset_title[which]);
      for (int kind = 0; kind < (which == 2 ? 3 : 4); kind++)
        for (int position = 0; position < cut_length(kind); position++) begin
          if (which == 1) set_weights();
          cut_at(which, kind, position);
          after_reset();
        end
    end

    $display("eru_tb: resets in each cycle of a transfer between the clocks");
    for (int which = 0; which < 2; which++)
      for (int delay = 0; delay < 12; delay++) begin
        if (which == 1) set_weights();
        send_mixed_event();
        index = source.next_index();
        send_cut_packet(random_range(0, 3));
        repeat (2) send_mixed_event();
        wait_position(index + 1, 0);
        wait_core(delay);
        #(random_range(1, 90) / 10.0);
        queue_access();
        reset_pulse(which == 1, which == 0, reset_length());
        after_reset();
      end

    $display("eru_tb: core reset during a table write");
    for (int delay = 0; delay < 22; delay++) begin
      int address, target;
      int neighbour[$];
      target = random32() % 3 == 0 ? 1 : 2;
      address = target == 1 ? random_range(0, 255) : random_range(0, 4095);
      neighbour.delete();
      for (int b = 0; b < (target == 1 ? 8 : 12); b++) neighbour.push_back(address ^ (1 << b));
      neighbour.push_back(target == 1 ? (address + 1) % 256 : (address + 1) % 4096);
      foreach (neighbour[i]) send_write(target, neighbour[i], target == 1 ? stim.depth_word() : random32());
      send_write(target, address, target == 1 ? stim.depth_word() : random32());
      drain();
      send_write(target, address, target == 1 ? stim.depth_word() : random32());
      index = source.next_index() - 1;
      send_read(0, 0);
      wait_position(index + 1, 0);
      wait_core(delay);
      #(random_range(1, 90) / 10.0);
      queue_access();
      reset_pulse(1, 0, reset_length());
      foreach (neighbour[i]) send_read(target, neighbour[i]);
      send_read(target, address);
      drain();
    end

    $display("eru_tb: fe reset with the core busy, then a packet header");
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 6; j++) send_random_event(4, 8);
      index = source.next_index();
      send_random_event(4, 8);
      repeat (4) send_mixed_event();
      wait_position(index, random_range(1, 4));
      #(random_range(0, 140) / 10.0);
      queue_access();
      reset_pulse(0, 1, 128.1);
      drain();
      read_counters();
      drain();
    end

    // An idle unit keeps its clock gated, so its synchronously reset registers clear only while the gate is held
    // open during the reset. Leave counts and staging rows behind that only such a reset clears.
    $display("eru_tb: core reset with the core idle, after drops and an odd number of staged entries");
    for (int i = 0; i < 4; i++) begin
      logic [63:0] beat[$];
      repeat (random_range(1, 6)) send_mixed_event();
      send_random_event(1, random_range(1, 3));
      send_random_event(5, random_range(5, 8));
      beat.push_back({4'h0, 60'(random32() * 64'h1_0000_0001)});
      send_packet(beat);
      read_counters();
      drain();
      wait_core(random_range(0, 30));
      reset_pulse(1, 0, reset_length());
      read_counters();
      repeat (random_range(1, 4)) send_mixed_event();
      read_all_registers();
      drain();
    end
    read_all_registers();
    drain();
    $display("eru_tb: %0d of %0d resets ended with a beat waiting on in_*", resets_with_access, resets_released);
  endtask

  // Report the clock gate and staging write checks, which only the runs of tests/gates bind
  task automatic report_design_checks();
    longint first;
    if (gate_probes == 0 && staging_writes.size() == 0) begin
      $display("eru_tb: clock gate and staging write checks not bound, nothing checked inside the design");
      return;
    end
    $display("eru_tb: %0d unit clock gates checked at %0d edges", gate_probes, gate_checks);
    first = -1;
    foreach (staging_writes[name]) begin
      $display("eru_tb: %0d writes on port 0 of %s", staging_writes[name], name);
      if (first < 0) first = staging_writes[name];
      else if (staging_writes[name] != first)
        probe_fail($sformatf("staging macros took %0d and %0d writes on port 0", first, staging_writes[name]));
    end
    if (probe_errors > 0) fail($sformatf("%0d failed clock gate or staging write checks", probe_errors));
  endtask

  // Finish with the verdict as the last line
  task automatic finish_run();
    $display("eru_tb: %0d cone records (%0d kinematic, %0d lane), %0d responses, %0d packets taken", records_total,
             kinematic_records, lane_records, responses_total, packets_accepted);
    if (model.uncertain_reads > 0 && errors == 0) fail("bench: events read unknown table words");
    report_design_checks();
    finish_bench("eru_tb", errors);
  endtask

  initial begin
    wait (started);
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "config": test_config();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "malformed": test_malformed();
      "vectors": test_vectors();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
