// Input packet framing
module eru_framing
  import eru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_ready,
  input  logic [3:0] packet_type,
  input  logic [3:0] hit_count,
  input  logic flush,
  output logic keep
);

  logic [2:0] remaining;
  logic [2:0] remaining_next;
  logic [2:0] header_length;
  logic discard;
  logic accept;

  // Decode the beats that follow a header
  always_comb begin
    header_length = 3'd0;
    if (packet_type == PACKET_EVENT && hit_count != 4'd0 && hit_count <= 4'd8) begin
      header_length = 3'((hit_count + 4'd1) >> 1);
    end
    if (packet_type == PACKET_WRITE) begin
      header_length = 3'd1;
    end
  end

  assign accept = in_valid && in_ready;

  always_comb begin
    remaining_next = remaining;
    if (accept) begin
      remaining_next = (remaining == 3'd0) ? header_length : remaining - 3'd1;
    end
  end

  // Count beats and drop the rest of a packet that a flush has cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 3'd0;
      discard <= 1'b0;
    end else begin
      remaining <= remaining_next;
      discard <= (remaining_next != 3'd0) && (discard || flush);
    end
  end

  assign keep = !discard;

endmodule
