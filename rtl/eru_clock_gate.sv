// Clock gate
module eru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule

// Reset term of a unit's clock enable.
// The gate's clock pin sits early in the tree, so an enable taken straight from the reset tree misses setup.
// This register, placed beside the gate, asserts with the reset and releases one cycle after it.
module eru_gate_reset (
  input  logic clk,
  input  logic rst_n,
  output logic gate_reset
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_reset <= 1'b1;
    end else begin
      gate_reset <= 1'b0;
    end
  end

endmodule
