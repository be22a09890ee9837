// Pair precompute
module eru_precompute
  import eru_pkg::*;
  import eru_score_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  lane_entry_t in_entry,
  output logic out_valid,
  input  logic out_ready,
  output pair_entry_t out_entry
);

  // Stage 1 holds the squares, stages 2 to 5 the square root
  localparam int DEPTH = 5;
  localparam logic [10:0] ROOT_STAGES = 11'b100_1001_0100;

  typedef struct packed {
    logic signed [5:0] columns;
    logic signed [4:0] rows;
    logic signed [7:0] dz;
  } vector_t;

  // Pair differences of the four interactions in staging word format
  function automatic vector_t [PAIRS-1:0] differences(input staged_entry_t entry);
    logic [3:0][31:0] words;
    for (int slot = 0; slot < 4; slot++) begin
      words[slot] = entry[32*slot+32 +: 32];
    end
    for (int low = 0; low < 4; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        differences[pair_number(2'(low), 2'(high))].columns = $signed({1'b0, words[high][4:0]}) - $signed({1'b0, words[low][4:0]});
        differences[pair_number(2'(low), 2'(high))].rows = $signed({1'b0, words[high][8:5]}) - $signed({1'b0, words[low][8:5]});
        differences[pair_number(2'(low), 2'(high))].dz = $signed({1'b0, words[high][15:9]}) - $signed({1'b0, words[low][15:9]});
      end
    end
  endfunction

  logic gated_clk;
  logic advance;
  logic [DEPTH:1] valid;
  lane_entry_t [DEPTH:1] payload;

  // Reset term of the clock enable, registered beside the gate
  logic gate_reset;

  eru_gate_reset u_gate_reset (
    .clk(clk),
    .rst_n(rst_n),
    .gate_reset(gate_reset)
  );

  // Unit clock gate
  eru_clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid || (|valid) || gate_reset),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Move the whole pipeline together whenever its output is free
  assign advance = !valid[DEPTH] || out_ready;
  assign in_ready = advance;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[DEPTH-1:1], in_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      payload[1] <= in_entry;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        payload[stage] <= payload[stage-1];
      end
    end
  end

  // Squares of the components, dx^2 and dy^2 over 256
  vector_t [PAIRS-1:0] arriving;
  logic [PAIRS-1:0][8:0] square_x;
  logic [PAIRS-1:0][6:0] square_y;
  logic [PAIRS-1:0][13:0] square_z;

  assign arriving = differences(in_entry.entry);

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        square_x[pair] <= 9'(arriving[pair].columns * arriving[pair].columns);
        square_y[pair] <= 7'(arriving[pair].rows * arriving[pair].rows);
        square_z[pair] <= 14'(arriving[pair].dz * arriving[pair].dz);
      end
    end
  end

  // Lengths in 1/64 pitch, floor(sqrt(16 sq))
  logic [PAIRS-1:0][17:0] squared_length;
  logic [PAIRS-1:0][10:0] lengths;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_root
    assign squared_length[pair] = {10'(square_x[pair]) + 10'(square_y[pair]), 8'd0} + 18'(square_z[pair]);

    eru_sqrt #(
      .ROOT_BITS(11),
      .STAGE_ENDS(ROOT_STAGES)
    ) u_sqrt (
      .clk(gated_clk),
      .enable(advance),
      .radicand({squared_length[pair], 4'd0}),
      .root(lengths[pair])
    );
  end

  // Output, with the pair vectors formed again from the positions
  logic [3:0] present;
  logic [3:0][12:0] energy;
  vector_t [PAIRS-1:0] leaving;

  assign leaving = differences(payload[DEPTH].entry);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      present[slot] = payload[DEPTH].entry[32*slot+61];
      energy[slot] = payload[DEPTH].entry[32*slot+48 +: 13];
    end
    out_valid = valid[DEPTH];
    out_entry.count = 3'(present[0]) + 3'(present[1]) + 3'(present[2]) + 3'(present[3]);
    out_entry.scored = payload[DEPTH].entry[63:62] == KIND_EVENT && (out_entry.count == 3'd3 || out_entry.count == 3'd4);
    out_entry.total_energy = 15'(energy[0]) + 15'(energy[1]) + 15'(energy[2]) + 15'(energy[3]);
    out_entry.entry = payload[DEPTH].entry;
    out_entry.copy.weight_third = payload[DEPTH].weight_third;
    out_entry.copy.weight_second = payload[DEPTH].weight_second;
    out_entry.copy.energy = energy;
    for (int pair = 0; pair < PAIRS; pair++) begin
      out_entry.copy.pairs[pair].columns = leaving[pair].columns;
      out_entry.copy.pairs[pair].rows = leaving[pair].rows;
      out_entry.copy.pairs[pair].dz = leaving[pair].dz;
      out_entry.copy.pairs[pair].length = lengths[pair];
    end
  end

endmodule
