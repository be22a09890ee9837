// ERU two-interaction latency bench
`timescale 1ns / 1ps

module eru_latency_tb;
  import eru_ref_pkg::*;
  import eru_stimulus_pkg::*;
  import eru_bench_pkg::*;

  // Ports
  logic core_clk = 0, fe_clk = 0;
  logic core_rst_n = 0, fe_rst_n = 0;
  logic in_valid = 0, in_ready, out_valid, out_ready = 1;
  logic [63:0] in_data = 0, out_data;
  logic [15:0] scan_out;

  eru dut (.*, .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000));

  eru_model model = new();
  eru_stimulus stim = new();
  eru_source source = new();
  real period_ns = 9.62;
  int seed = 1;
  int errors = 0;

  // Packets in send order
  int packet_end[$];
  bit packet_measured[$];
  int packet_of_timestamp[int];
  int beats_queued = 0;
  int packet_gap = 0;
  int expected_records = 0;

  // Read-port and output bookkeeping
  longint edge_count = 0;
  longint read_count = 0;
  int next_packet = 0;
  longint read_edge[$];
  int record_beat = 0;
  int measured = 0;
  longint latency_max = -1;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Queue one packet and predict its record
  task automatic send(logic [63:0] beat[$], bit measure);
    result_t result;
    result = model.take_packet(beat);
    source.add(beat, packet_gap);
    beats_queued += beat.size();
    packet_end.push_back(beats_queued);
    packet_measured.push_back(measure && result.outcome == OUTCOME_KINEMATIC);
    if (beat[0][63:60] == 4'h1) packet_of_timestamp[int'(beat[0][31:0])] = packet_end.size() - 1;
    if (measure && result.outcome == OUTCOME_KINEMATIC) expected_records++;
  endtask

  task automatic send_event(int interactions, int hits, bit measure);
    send(stim.event_packet(stim.make_event(interactions, hits)), measure);
  endtask

  // Source, beats back to back unless a gap is asked for
  always @(posedge fe_clk) begin
    if (fe_rst_n && in_valid && in_ready) void'(source.take());
    in_valid <= fe_rst_n && source.next_valid(in_valid, in_ready);
    if (source.beats.size() > 0) in_data <= source.beats[0];
  end

  // Last beat of each packet at the FIFO read port
  always @(posedge core_clk) begin
    edge_count++;
    if (core_rst_n && dut.u_ingress.u_fifo.read_valid === 1'b1 && dut.u_ingress.u_fifo.read_ready === 1'b1) begin
      read_count++;
      while (next_packet < packet_end.size() && packet_end[next_packet] <= read_count) begin
        read_edge.push_back(edge_count);
        next_packet++;
      end
    end

    // First beat of each kinematic-path record
    if (core_rst_n && out_valid === 1'b1) begin
      if (record_beat == 0 && out_data[63:60] == 4'h1 && out_data[35] == 1'b0) begin
        int packet;
        longint latency;
        if (!packet_of_timestamp.exists(int'(out_data[31:0]))) begin
          fail($sformatf("record for an unknown timestamp: %h", out_data));
        end else begin
          packet = packet_of_timestamp[int'(out_data[31:0])];
          if (packet >= read_edge.size()) begin
            fail($sformatf("record before its packet was read: %h", out_data));
          end else if (packet_measured[packet]) begin
            latency = edge_count - read_edge[packet];
            measured++;
            if (latency > latency_max) latency_max = latency;
            $display("eru_latency_tb: packet %0d read at cycle %0d, record at %0d, %0d cycles", packet,
                     read_edge[packet], edge_count, latency);
          end
        end
      end
      if (record_beat == 0) record_beat = record_length(out_data) - 1;
      else record_beat--;
    end
  end

  task automatic wait_quiet(int cycles);
    while (source.beats.size() > 0) @(posedge fe_clk);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.62;
    stim.seed(seed);
    model.power_up();
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(3.7 + stim.random_range(0, 1200) / 100.0);
        forever #8.0 fe_clk = ~fe_clk;
      end
    join_none
    #200.3;
    core_rst_n = 1;
    fe_rst_n = 1;
    repeat (20) @(posedge core_clk);

    $display("eru_latency_tb: writing the pool's table words");
    for (int r = 0; r < stim.pool_rows; r++)
      for (int c = 0; c < stim.pool_columns; c++) begin
        packet_queue_t packet;
        packet = stim.table_writes(stim.pool_pixel(r, c));
        foreach (packet[i]) send(packet[i], 0);
      end
    wait_quiet(200);

    $display("eru_latency_tb: isolated two-interaction events");
    for (int i = 0; i < 24; i++) begin
      send_event(2, 2 + i % 3, 1);
      wait_quiet(80);
    end

    $display("eru_latency_tb: one four-, four three-, then back-to-back two-interaction events");
    for (int round = 0; round < 4; round++) begin
      send_event(4, 8, 0);
      repeat (4) send_event(3, 3 + round, 0);
      repeat (10) send_event(2, 2, 1);
      wait_quiet(400);
    end

    $display("eru_latency_tb: a two-interaction event 2 to 4 cycles behind a four-interaction event");
    for (int gap = 0; gap < 3; gap++)
      for (int round = 0; round < 3; round++) begin
        send_event(4, 8, 0);
        packet_gap = gap;
        send_event(2, 2, 1);
        packet_gap = 0;
        wait_quiet(200);
      end

    $display("FIGURE two_interaction_latency_cycles %0d", latency_max);
    if (measured != expected_records)
      fail($sformatf("%0d two-interaction records measured, %0d expected", measured, expected_records));
    if (measured == 0) fail("no two-interaction record was measured");
    if (latency_max > 30) fail($sformatf("two-interaction latency %0d exceeds 30 cycles", latency_max));
    finish_bench("eru_latency_tb", errors);
  end

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: the bench did not finish in 2 ms");
    finish_bench("eru_latency_tb", errors);
  end

endmodule
