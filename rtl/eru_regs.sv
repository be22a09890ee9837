// Vertex weight registers
module eru_regs
  import eru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_write_valid,
  input  logic [11:0] reg_write_address,
  input  logic [31:0] reg_write_data,
  input  logic [11:0] reg_read_address,
  output logic [31:0] reg_read_data,
  output logic [7:0] weight_second,
  output logic [7:0] weight_third
);

  // Take writes from staging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_second <= WEIGHT_RESET;
      weight_third <= WEIGHT_RESET;
    end else if (reg_write_valid) begin
      if (reg_write_address == REG_WEIGHT_SECOND) begin
        weight_second <= reg_write_data[7:0];
      end
      if (reg_write_address == REG_WEIGHT_THIRD) begin
        weight_third <= reg_write_data[7:0];
      end
    end
  end

  // Return readback data, 0 for every other address
  always_comb begin
    reg_read_data = '0;
    if (reg_read_address == REG_WEIGHT_SECOND) begin
      reg_read_data[7:0] = weight_second;
    end
    if (reg_read_address == REG_WEIGHT_THIRD) begin
      reg_read_data[7:0] = weight_third;
    end
  end

  // Ignore upper data bits
  logic unused_data;
  assign unused_data = ^reg_write_data[31:8];

endmodule
