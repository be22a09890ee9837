// Packet parser
module eru_parser
  import eru_pkg::*;
(
  input  logic clk,
  input  logic srst_n,
  input  logic read_valid,
  output logic read_ready,
  input  logic [63:0] read_data,
  input  logic flush,
  input  logic staging_room,
  output logic entry_valid,
  output parsed_entry_t entry
);

  logic [2:0] remaining;
  logic [1:0] hit_beat;
  logic packet_bad;
  logic [31:0] events_in;
  logic [31:0] malformed;
  logic event_pending;
  logic malformed_pending;

  logic in_packet;
  logic gap;
  logic fire;
  logic header;
  logic body;
  logic last;
  logic bad;

  logic [3:0] packet_type;
  logic [3:0] hit_count;
  logic [3:0] target;
  logic [11:0] address;
  logic count_good;
  logic config_good;
  logic [2:0] header_length;
  logic header_bad;
  logic pixel_bad;
  logic [31:0] readback_data;

  // Split the header
  assign packet_type = read_data[63:60];
  assign hit_count = read_data[35:32];
  assign target = read_data[47:44];
  assign address = read_data[43:32];

  // Start a packet only with staging room, and leave a gap after a large event
  // because the corrector takes two cycles for more than two interactions
  assign in_packet = remaining != 3'd0;
  assign gap = entry_valid && entry.kind == KIND_EVENT && entry.hit_count >= 4'd3;
  assign read_ready = in_packet || (staging_room && !gap);
  assign fire = read_valid && read_ready;
  assign header = fire && !in_packet;
  assign body = fire && in_packet;

  // Check the header
  assign count_good = hit_count != 4'd0 && hit_count <= 4'd8;
  assign config_good = target <= TARGET_GAIN && !(target == TARGET_DEPTH && address > 12'd255);

  always_comb begin
    header_length = 3'd0;
    case (packet_type)
      PACKET_EVENT: begin
        header_length = count_good ? 3'((hit_count + 4'd1) >> 1) : 3'd0;
        header_bad = !count_good;
      end
      PACKET_WRITE: begin
        header_length = 3'd1;
        header_bad = !config_good;
      end
      PACKET_READ: begin
        header_bad = !config_good;
      end
      default: begin
        header_bad = 1'b1;
      end
    endcase
  end

  // Check the pixels of a hit beat, where the odd hit of an odd count is ignored
  assign pixel_bad = entry.kind == KIND_EVENT
      && (read_data[31:24] > 8'd241
          || (read_data[63:56] > 8'd241 && {1'b0, hit_beat, 1'b1} < entry.hit_count));

  assign last = header ? header_length == 3'd0 : body && remaining == 3'd1;
  assign bad = header ? header_bad : packet_bad || pixel_bad;

  // Fill readback data of the parser's own registers
  always_comb begin
    readback_data = '0;
    if (target == TARGET_REGISTER) begin
      case (address)
        REG_ID: readback_data = ID_VALUE;
        REG_EVENTS_IN: readback_data = events_in + {31'd0, event_pending};
        REG_MALFORMED: readback_data = malformed + {31'd0, malformed_pending};
        default: readback_data = '0;
      endcase
    end
  end

  // Track the packet
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      remaining <= 3'd0;
      hit_beat <= 2'd0;
      packet_bad <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= last && !bad;
      if (flush) begin
        remaining <= 3'd0;
      end else if (header) begin
        remaining <= header_length;
        hit_beat <= 2'd0;
        packet_bad <= header_bad;
      end else if (body) begin
        remaining <= remaining - 3'd1;
        hit_beat <= hit_beat + 2'd1;
        packet_bad <= bad;
      end
    end
  end

  // Count packets, where a flush drops a started packet. The counts land one cycle
  // late to keep the counters off the FIFO read path, and readback adds what is pending.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      event_pending <= 1'b0;
      malformed_pending <= 1'b0;
      events_in <= '0;
      malformed <= '0;
    end else begin
      event_pending <= last && !bad && body && entry.kind == KIND_EVENT;
      malformed_pending <= (last && bad) || (flush && in_packet);
      events_in <= events_in + {31'd0, event_pending};
      malformed <= malformed + {31'd0, malformed_pending};
    end
  end

  // Capture the header
  always_ff @(posedge clk) begin
    if (header) begin
      entry.kind <= packet_type == PACKET_WRITE ? KIND_WRITE : packet_type == PACKET_READ ? KIND_READ : KIND_EVENT;
      entry.timestamp <= packet_type == PACKET_EVENT ? read_data[31:0] : 32'd0;
      entry.hit_count <= packet_type == PACKET_EVENT ? hit_count : 4'd0;
      entry.target <= packet_type == PACKET_EVENT ? 4'd0 : target;
      entry.address <= packet_type == PACKET_EVENT ? 12'd0 : address;
      entry.data <= packet_type == PACKET_READ ? readback_data : 32'd0;
    end else if (body && entry.kind == KIND_WRITE) begin
      entry.data <= read_data[31:0];
    end
  end

  // Capture hits, two a beat
  always_ff @(posedge clk) begin
    if (body && entry.kind == KIND_EVENT) begin
      entry.hits[{hit_beat, 1'b0}] <= read_data[31:0];
      entry.hits[{hit_beat, 1'b1}] <= read_data[63:32];
    end
  end

endmodule
