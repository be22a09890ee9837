// ERU reset X check
`timescale 1ns / 1ps

module eru_xcheck_tb;
  import eru_ref_pkg::*;
  import eru_stimulus_pkg::*;
  import eru_bench_pkg::*;

  localparam realtime CORE_HALF_NS = 4.81;
  localparam realtime FE_HALF_NS = 8.0;
  localparam realtime FE_PHASE_NS = 3.3;
  localparam int RESET_FE_CYCLES = 8;
  localparam int RECORD_WAIT_CYCLES = 3000;

  // Ports
  logic core_clk = 0, fe_clk = 0;
  logic core_rst_n, fe_rst_n;
  logic in_valid = 0, in_ready, out_valid, out_ready = 1;
  logic [63:0] in_data = 0, out_data;
  logic [15:0] scan_out;

  eru dut (.*, .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000));

  eru_model model = new();
  eru_stimulus stim = new();
  eru_source source = new();

  int errors = 0;
  int checks = 0;
  int scan_checks = 0;
  logic [15:0] scan_unknown = '0;
  bit fe_armed = 0;
  bit core_armed = 0;
  logic [63:0] record[$];
  int records_seen = 0;
  int records_expected = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("eru_xcheck_tb: ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Clocks
  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(FE_PHASE_NS);
    forever #(FE_HALF_NS) fe_clk = ~fe_clk;
  end

  // Hold both resets for the minimum length from time 0, with every register still at X
  initial begin
    core_rst_n = 0;
    fe_rst_n = 0;
    #(2.0 * FE_HALF_NS * RESET_FE_CYCLES);
    core_rst_n = 1;
    fe_rst_n = 1;
    $display("eru_xcheck_tb: both resets released at %0.1f ns after %0d fe_clk cycles", $realtime, RESET_FE_CYCLES);
  end

  // Check in_ready at both fe_clk edges from the first edge after the release
  always @(posedge fe_clk) if (fe_rst_n === 1'b1 && core_rst_n === 1'b1) fe_armed <= 1;

  always @(fe_clk) begin
    if (fe_armed || (fe_rst_n === 1'b1 && fe_clk === 1'b1)) begin
      checks++;
      if ($isunknown(in_ready)) fail($sformatf("in_ready is %b", in_ready));
    end
  end

  // Check out_valid, scan_out and a valid out_data at both core_clk edges
  always @(posedge core_clk) if (fe_rst_n === 1'b1 && core_rst_n === 1'b1) core_armed <= 1;

  always @(core_clk) begin
    if (core_armed || (core_rst_n === 1'b1 && core_clk === 1'b1)) begin
      checks++;
      if ($isunknown(out_valid)) fail($sformatf("out_valid is %b", out_valid));
      scan_checks++;
      foreach (scan_out[i]) if ($isunknown(scan_out[i])) scan_unknown[i] = 1;
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (out_valid === 1'b1 && $isunknown(out_data)) fail($sformatf("out_data is %h while out_valid is high", out_data));
    end
  end

  // Collect records
  always @(posedge core_clk) begin
    if (core_armed && out_valid === 1'b1 && out_ready === 1'b1) begin
      record.push_back(out_data);
      if (record.size() == record_length(record[0])) records_seen++;
    end
  end

  // Source, holding each beat until it is taken
  always @(posedge fe_clk) begin
    if (fe_rst_n === 1'b1 && in_valid && in_ready === 1'b1) void'(source.take());
    in_valid <= fe_rst_n === 1'b1 && source.next_valid(in_valid, in_ready === 1'b1);
    if (source.beats.size() > 0) in_data <= source.beats[0];
  end

  // Send one packet and compare the record it gives, if any
  task automatic send(logic [63:0] beat[$]);
    result_t expected;
    logic [31:0] data;
    int length, waited;
    expected = model.take_packet(beat);
    source.add(beat);
    while (source.beats.size() > 0 || in_valid) @(posedge fe_clk);
    if (expected.outcome == OUTCOME_NONE && !expected.response) return;
    records_expected++;

    length = expected.response ? 1 : 3;
    waited = 0;
    while (record.size() < length && waited < RECORD_WAIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= RECORD_WAIT_CYCLES) begin
      fail($sformatf("no record for the packet with header %h", beat[0]));
      return;
    end
    #0.1;
    data = expected.table_read ? expected.alternative[0] : expected.data_min[31:0];
    if (!record_matches(expected, record))
      fail({"record", record_text(record), $sformatf(", expected %h %h %h", expected.beat[0], expected.beat[1],
                                                      expected.beat[2])});
    else if (expected.response && record[0][31:0] !== data)
      fail($sformatf("response %h, expected data %h", record[0], data));
    repeat (length) void'(record.pop_front());
  endtask

  // Write the tables of a few pixels, four columns apart, then send events and readbacks over them
  initial begin
    int pixel[4];
    model.power_up();
    stim.seed(7);
    stim.pool_row = 3;
    stim.pool_column = 4;
    pixel = '{stim.pool_pixel(0, 0), stim.pool_pixel(0, 4), stim.pool_pixel(4, 0), stim.pool_pixel(4, 4)};
    wait (core_armed && fe_armed);
    repeat (20) @(posedge fe_clk);

    $display("eru_xcheck_tb: reading back the registers");
    send(stim.read_packet(0, 'h000));
    send(stim.read_packet(0, 'h010));

    $display("eru_xcheck_tb: writing the tables of %0d pixels", $size(pixel));
    foreach (pixel[p]) begin
      send(stim.write_packet(1, pixel[p], stim.depth_word()));
      for (int b = 0; b < 16; b++) send(stim.write_packet(2, pixel[p] * 16 + b, stim.gain_word()));
    end
    send(stim.read_packet(1, pixel[0]));
    send(stim.read_packet(2, pixel[1] * 16 + 3));

    $display("eru_xcheck_tb: sending two-, three- and four-interaction events");
    for (int count = 2; count <= 4; count++) begin
      logic [31:0] hit[$];
      hit.delete();
      for (int i = 0; i < count; i++) hit.push_back(stim.hit_word(pixel[i], 150 + 90 * i, 400 + 500 * i));
      send(stim.event_packet(hit));
    end
    send(stim.read_packet(0, 'h013));
    repeat (50) @(posedge core_clk);

    $display("eru_xcheck_tb: %0d records, %0d output checks", records_seen, checks);
    $display("eru_xcheck_tb: scan_out checked at %0d core_clk edges in functional mode, bits ever unknown %b, last value %b",
             scan_checks, scan_unknown, scan_out);
    if (records_seen != records_expected || records_expected < 8)
      fail($sformatf("%0d records left, expected %0d", records_seen, records_expected));
    if (checks == 0) fail("no output was checked");
    if (scan_checks == 0) fail("scan_out was not checked");
    finish_bench("eru_xcheck_tb", errors, "PASS", "FAIL");
  end

  // Watchdog
  initial begin
    #(2_000_000);
    fail("watchdog: the run did not finish in 2 ms");
    finish_bench("eru_xcheck_tb", errors, "PASS", "FAIL");
  end

endmodule
