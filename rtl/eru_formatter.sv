// Output record formatter
module eru_formatter
  import eru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic kin_record_valid,
  output logic kin_record_ready,
  input  record_t kin_record,
  input  logic lane_record_valid,
  output logic lane_record_ready,
  input  record_t lane_record,
  input  logic [31:0] kinematic_drops,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data
);

  localparam int CONE_BEATS = 3;

  logic gated_clk;
  logic clock_enable;

  // Record in progress
  logic busy;
  logic [1:0] remaining;
  logic [1:0][63:0] rest_beats;
  logic out_last;
  logic [31:0] records_out;

  logic load;
  logic start;
  logic sent_last;
  logic start_lane;
  record_t start_record;
  logic [63:0] response_beat;
  logic [31:0] records_sent;

  // Held records, one a path
  logic kin_held;
  record_t kin_hold;
  logic lane_held;
  record_t lane_hold;
  logic take_kin;
  logic take_lane;

  // Unit clock gate
  assign clock_enable = kin_record_valid || lane_record_valid || kin_held || lane_held || out_valid || busy;

  eru_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Hold each path's record in a register of its own
  // The ready outputs then come from flops, so out_ready, which arrives late in the cycle, reaches no other unit.
  assign kin_record_ready = !kin_held;
  assign lane_record_ready = !lane_held;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      kin_held <= 1'b0;
      lane_held <= 1'b0;
    end else begin
      if (kin_record_valid && !kin_held) begin
        kin_held <= 1'b1;
      end else if (take_kin) begin
        kin_held <= 1'b0;
      end
      if (lane_record_valid && !lane_held) begin
        lane_held <= 1'b1;
      end else if (take_lane) begin
        lane_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (kin_record_valid && !kin_held) begin
      kin_hold <= kin_record;
    end
    if (lane_record_valid && !lane_held) begin
      lane_hold <= lane_record;
    end
  end

  // Load the output register when it is empty or being taken
  assign load = !out_valid || out_ready;
  assign sent_last = out_valid && out_ready && out_last;

  // Pick the next record at a boundary, kinematic path first
  // The held record is freed as its first beat leaves, so the next one is held before this one ends.
  assign start_lane = !kin_held;
  assign start_record = start_lane ? lane_hold : kin_hold;
  assign start = load && !busy && (kin_held || lane_held);
  assign take_kin = start && !start_lane;
  assign take_lane = start && start_lane;

  // Fill counter readbacks, counting a cone whose last beat leaves in this cycle
  assign records_sent = records_out + 32'(sent_last);

  always_comb begin
    response_beat = start_record.beats[0];
    if (response_beat[47:44] == TARGET_REGISTER && response_beat[43:32] == REG_RECORDS_OUT) begin
      response_beat[31:0] = records_sent;
    end
    if (response_beat[47:44] == TARGET_REGISTER && response_beat[43:32] == REG_KINEMATIC_DROPS) begin
      response_beat[31:0] = kinematic_drops;
    end
  end

  // Send the first beat of a record, then the rest from the beat buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
      busy <= 1'b0;
      remaining <= '0;
    end else if (load) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      if (busy) begin
        out_valid <= 1'b1;
        out_data <= rest_beats[0];
        if (remaining == 2'd1) begin
          out_last <= 1'b1;
          busy <= 1'b0;
        end
        remaining <= remaining - 2'd1;
      end else if (start) begin
        out_valid <= 1'b1;
        if (start_record.response) begin
          out_data <= response_beat;
        end else begin
          out_data <= start_record.beats[0];
          busy <= 1'b1;
          remaining <= 2'(CONE_BEATS - 1);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load && busy) begin
      rest_beats[0] <= rest_beats[1];
    end else if (start) begin
      rest_beats <= start_record.beats[2:1];
    end
  end

  // Count cone records as their last beat is taken
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      records_out <= '0;
    end else if (sent_last) begin
      records_out <= records_out + 32'd1;
    end
  end

endmodule
