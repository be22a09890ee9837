// Table path reset
module eru_sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic srst_n
);

  // Keep both stages free of any reset, so that the output asserts and releases on a clock edge
  (* keep *) logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // Bypass in test mode so that scan controls the reset
  assign srst_n = test_mode ? rst_n : stage[1];

endmodule

// Local table path reset stage
// Each unit on the table path takes the reset through a register of its own, placed among its flops.
module eru_sync_reset_stage (
  input  logic clk,
  input  logic srst_n,
  output logic srst_local_n
);

  always_ff @(posedge clk) begin
    srst_local_n <= srst_n;
  end

endmodule
