// 512 x 32 table macro
module eru_sram_512x32 (
  input  logic clk,
  input  logic select0_n,
  input  logic write_enable0_n,
  input  logic [8:0] address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,
  input  logic select1_n,
  input  logic [8:0] address1,
  output logic [31:0] read_data1
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(select0_n),
    .web0(write_enable0_n),
    .wmask0(4'hf),
    .addr0(address0),
    .din0(write_data0),
    .dout0(read_data0),
    .clk1(clk),
    .csb1(select1_n),
    .addr1(address1),
    .dout1(read_data1)
  );

endmodule
