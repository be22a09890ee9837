// Two-interaction kinematic test
module eru_kinematic
  import eru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic kin_valid,
  output logic kin_ready,
  input  staged_entry_t kin_entry,
  output logic kin_record_valid,
  input  logic kin_record_ready,
  output record_t kin_record,
  output logic [31:0] kinematic_drops,
  output logic busy
);

  // E_a (511 + 2E) <= 2 E^2 is tested as 511 E_a <= 2 (E_0 E_1 + E_b^2), b the other interaction
  logic [12:0] energy_0;
  logic [12:0] energy_1;
  logic test_valid;
  logic test_move;
  logic [31:0] test_timestamp;
  logic [28:0] test_word_0;
  logic [28:0] test_word_1;
  logic [13:0] test_total;
  logic test_smaller_0;
  logic [21:0] rest_0;
  logic [21:0] rest_1;
  logic [19:0] cross_product_low;
  logic [18:0] cross_product_high;
  logic [19:0] square_0_low;
  logic [18:0] square_0_high;
  logic [19:0] square_1_low;
  logic [18:0] square_1_high;

  assign energy_0 = kin_entry[60:48];
  assign energy_1 = kin_entry[92:80];

  // Stage 1: products split in halves
  assign test_move = !kin_record_valid || kin_record_ready;
  assign kin_ready = !test_valid || test_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else if (kin_ready) begin
      test_valid <= kin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (kin_valid && kin_ready) begin
      test_timestamp <= kin_entry[31:0];
      test_word_0 <= kin_entry[60:32];
      test_word_1 <= kin_entry[92:64];
      test_total <= 14'(energy_0) + 14'(energy_1);
      test_smaller_0 <= energy_0 <= energy_1;
      rest_0 <= {energy_0, 9'd0} - 22'(energy_0);
      rest_1 <= {energy_1, 9'd0} - 22'(energy_1);
      cross_product_low <= energy_0 * energy_1[6:0];
      cross_product_high <= energy_0 * energy_1[12:7];
      square_0_low <= energy_0 * energy_0[6:0];
      square_0_high <= energy_0 * energy_0[12:7];
      square_1_low <= energy_1 * energy_1[6:0];
      square_1_high <= energy_1 * energy_1[12:7];
    end
  end

  // Stage 2: compare and order
  logic [26:0] cross_product;
  logic [26:0] square_0;
  logic [26:0] square_1;
  logic pass_0;
  logic pass_1;
  logic first_1;

  assign cross_product = 27'(cross_product_low) + (27'(cross_product_high) << 7);
  assign square_0 = 27'(square_0_low) + (27'(square_0_high) << 7);
  assign square_1 = 27'(square_1_low) + (27'(square_1_high) << 7);
  assign pass_0 = 28'(rest_0) <= (28'(cross_product) + 28'(square_1)) << 1;
  assign pass_1 = 28'(rest_1) <= (28'(cross_product) + 28'(square_0)) << 1;
  assign first_1 = pass_0 && pass_1 ? !test_smaller_0 : !pass_0;

  logic record_first_1;
  logic [31:0] record_timestamp;
  logic [28:0] record_first;
  logic [28:0] record_second;
  logic [13:0] record_total;
  logic drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kin_record_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      if (test_move) begin
        kin_record_valid <= test_valid && (pass_0 || pass_1);
      end
      drop <= test_valid && test_move && !pass_0 && !pass_1;
    end
  end

  always_ff @(posedge clk) begin
    if (test_valid && test_move) begin
      record_first_1 <= first_1;
      record_timestamp <= test_timestamp;
      record_first <= first_1 ? test_word_1 : test_word_0;
      record_second <= first_1 ? test_word_0 : test_word_1;
      record_total <= test_total;
    end
  end

  // Count rejected events one cycle later to keep the adder off the compare path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kinematic_drops <= '0;
    end else if (drop) begin
      kinematic_drops <= kinematic_drops + 32'd1;
    end
  end

  always_comb begin
    kin_record.response = 1'b0;
    kin_record.beats[0] = {RECORD_CONE, 23'd0, record_first_1, 1'b0, 3'd2, record_timestamp};
    kin_record.beats[1] = {3'd0, record_second, 3'd0, record_first};
    kin_record.beats[2] = {48'd0, 2'd0, record_total};
  end

  assign busy = test_valid || kin_record_valid || drop;

endmodule
