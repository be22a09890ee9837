// Reset synchroniser
module eru_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Bypass in test mode so that scan controls the reset
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule

// Local reset stage
// Each unit takes the synchronised reset through a register of its own, placed among its flops,
// so that the release reaches them from near by. Assertion passes straight through.
module eru_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_local_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Bypass in test mode so that scan controls the reset
  assign rst_local_n = test_mode ? rst_n : released;

endmodule
