// ERU scan shift check
`timescale 1ns / 1ps

module eru_scan_tb;

  localparam int CHAINS = 16;
  localparam int FE_CHAIN = 15;
  localparam int PATTERN_BITS = 96;
  localparam realtime SHIFT_HALF_NS = 25.0;
  localparam realtime FE_OFFSET_NS = 20.0;

  // Ports
  logic core_clk = 0;
  logic fe_clk = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic in_ready;
  logic out_valid;
  logic [63:0] out_data;

  eru dut (
    .fe_clk(fe_clk),
    .fe_rst_n(1'b1),
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'h0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length[CHAINS];
  bit pattern[CHAINS][$];
  int edges[CHAINS];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int errors = 0;
  int done = 0;

  // Read the chain lengths
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("eru_scan_tb: ERROR: no length for chain %0d", chain);
        $display("FAIL");
        $fatal(1, "eru_scan_tb: chain lengths missing");
      end
    end
  end

  // Draw one pattern a chain from its own generator
  initial begin
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
      for (int i = 0; i < PATTERN_BITS; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[16]);
      end
    end
  end

  // Shift clocks at the 50 ns period, fe_clk apart from core_clk
  initial begin
    #(SHIFT_HALF_NS);
    forever #(SHIFT_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    #(SHIFT_HALF_NS + FE_OFFSET_NS);
    forever #(SHIFT_HALF_NS) fe_clk = ~fe_clk;
  end

  // Apply bit k ahead of rising edge k on the falling edge before it, and compare scan_out on the falling edge
  // after it, where the bit applied before edge k - length + 1 must stand.
  task automatic shift_chain(int chain);
    int position;
    for (int edge_count = 0; edge_count < length[chain] + PATTERN_BITS; edge_count++) begin
      if (chain == FE_CHAIN) @(negedge fe_clk);
      else @(negedge core_clk);
      if (edge_count > 0) begin
        position = edge_count - length[chain];
        if (position >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][position]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("eru_scan_tb: chain %0d after %0d shifts: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], pattern[chain][position]);
          end
        end
      end
      scan_in[chain] = edge_count < PATTERN_BITS ? pattern[chain][edge_count] : 1'b0;
      if (chain == FE_CHAIN) @(posedge fe_clk);
      else @(posedge core_clk);
      edges[chain]++;
    end
    @(negedge core_clk);
    done++;
  endtask

  initial begin
    #1;
    $display("eru_scan_tb: shifting %0d bits through %0d chains", PATTERN_BITS, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait (done == CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatches[chain] == 0 && compared[chain] == PATTERN_BITS;
      if (!pass) errors++;
      $display("eru_scan_tb: chain %0d on %s, %0d flops, %0d shifts, %0d of %0d bits out: %s", chain,
               chain == FE_CHAIN ? "fe_clk" : "core_clk", length[chain], edges[chain],
               compared[chain] - mismatches[chain], PATTERN_BITS, pass ? "pass" : "FAIL");
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("eru_scan_tb: %0d chains failed", errors);
      $display("FAIL");
      $fatal(1, "eru_scan_tb: %0d chains failed", errors);
    end
  end

  // Watchdog
  initial begin
    #(200_000);
    $display("eru_scan_tb: ERROR: watchdog after 200 us");
    $display("FAIL");
    $fatal(1, "eru_scan_tb: watchdog");
  end

endmodule
