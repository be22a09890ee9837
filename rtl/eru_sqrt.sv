// Pipelined integer square root
module eru_sqrt #(
  parameter int ROOT_BITS = 11,
  parameter logic [ROOT_BITS-1:0] STAGE_ENDS = 11'b101_0100_1000
) (
  input  logic clk,
  input  logic enable,
  input  logic [2*ROOT_BITS-1:0] radicand,
  output logic [ROOT_BITS-1:0] root
);

  localparam int WIDTH = ROOT_BITS + 2;

  for (genvar step = 0; step < ROOT_BITS; step++) begin : g_step
    localparam int PAIR = ROOT_BITS - 1 - step;

    logic [WIDTH-1:0] remainder_in;
    logic [ROOT_BITS-1:0] root_in;
    logic [2*ROOT_BITS-1:0] radicand_in;
    logic [WIDTH-1:0] shifted;
    logic [WIDTH-1:0] trial;
    logic [WIDTH-1:0] remainder_out;
    logic [ROOT_BITS-1:0] root_out;
    logic [2*ROOT_BITS-1:0] radicand_out;

    if (step == 0) begin : g_first
      assign remainder_in = '0;
      assign root_in = '0;
      assign radicand_in = radicand;
    end else begin : g_next
      assign remainder_in = g_step[step-1].remainder_out;
      assign root_in = g_step[step-1].root_out;
      assign radicand_in = g_step[step-1].radicand_out;
    end

    // Bring down the next bit pair and try (root << 2) + 1
    assign shifted = {remainder_in[WIDTH-3:0], radicand_in[2*PAIR+1 -: 2]};
    assign trial = {root_in[WIDTH-3:0], 2'b01};

    logic fits;
    logic [WIDTH-1:0] remainder_next;
    logic [ROOT_BITS-1:0] root_next;

    assign fits = shifted >= trial;
    assign remainder_next = fits ? shifted - trial : shifted;
    assign root_next = {root_in[ROOT_BITS-2:0], fits};

    if (STAGE_ENDS[step]) begin : g_register
      always_ff @(posedge clk) begin
        if (enable) begin
          remainder_out <= remainder_next;
          root_out <= root_next;
          radicand_out <= radicand_in;
        end
      end
    end else begin : g_pass
      assign remainder_out = remainder_next;
      assign root_out = root_next;
      assign radicand_out = radicand_in;
    end
  end

  assign root = g_step[ROOT_BITS-1].root_out;

endmodule
