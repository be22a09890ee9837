// Vertex-check lane
module eru_lane
  import eru_pkg::*;
  import eru_score_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load_valid,
  input  logic load_slot,
  input  event_copy_t load_copy,
  input  logic order_valid,
  input  logic order_tag,
  input  logic order_four,
  input  logic order_last,
  input  logic [4:0] order_index,
  output logic result_valid,
  output logic result_tag,
  output logic result_last,
  output logic [4:0] result_index,
  output logic [30:0] result_score,
  output logic busy
);

  localparam int STAGES = 13;

  // Reciprocal of the mantissa of P, indexed by its six bits below the leading one
  typedef logic [14:0] recip_table_t [64];

  function automatic recip_table_t build_recip();
    for (int j = 0; j < 64; j++) begin
      build_recip[j] = 15'(((1 << 22) + 64 + j) / (129 + 2 * j));
    end
  endfunction

  localparam recip_table_t RECIP = build_recip();

  // Position of the leading one, found per byte and then across bytes
  function automatic logic [5:0] leading_one(input logic [55:0] value);
    logic [6:0] any;
    logic [6:0][2:0] in_byte;
    logic [2:0] group;
    group = '0;
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      any[byte_index] = |value[8*byte_index +: 8];
      in_byte[byte_index] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (value[8*byte_index+bit_index]) begin
          in_byte[byte_index] = 3'(bit_index);
        end
      end
      if (any[byte_index]) begin
        group = 3'(byte_index);
      end
    end
    leading_one = {group, in_byte[group]};
  endfunction

  // Pair by number, with the unused numbers 6 and 7 folded onto pair 5
  function automatic pair_t pick_pair(input pair_t [PAIRS-1:0] pairs, input logic [2:0] number);
    pick_pair = pairs[5];
    for (int index = 0; index < PAIRS - 1; index++) begin
      if (number == 3'(index)) begin
        pick_pair = pairs[index];
      end
    end
  endfunction

  typedef struct packed {
    logic tag;
    logic last;
    logic second;
    logic [4:0] index;
    logic [7:0] weight;
  } meta_t;

  logic gated_clk;
  logic [STAGES:1] valid;
  meta_t [STAGES:1] meta;

  // Reset term of the clock enable, registered beside the gate
  logic gate_reset;

  eru_gate_reset u_gate_reset (
    .clk(clk),
    .rst_n(rst_n),
    .gate_reset(gate_reset)
  );

  // Unit clock gate
  eru_clock_gate u_clock_gate (
    .clk(clk),
    .enable(order_valid || load_valid || busy || gate_reset),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Event copies, two per lane, kept apart from the other lanes' copies
  (* keep *) event_copy_t [1:0] event_copy;

  always_ff @(posedge gated_clk) begin
    if (load_valid) begin
      event_copy[load_slot] <= load_copy;
    end
  end

  // Second vertex of a four-interaction ordering follows in the next cycle
  logic pending_valid;
  logic pending_tag;
  logic pending_last;
  logic [4:0] pending_index;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= order_valid && order_four;
    end
  end

  always_ff @(posedge gated_clk) begin
    pending_tag <= order_tag;
    pending_last <= order_last;
    pending_index <= order_index;
  end

  // Select the vertex and read its pair data from the event copy
  logic vertex_valid;
  meta_t vertex;
  logic vertex_four;
  logic [3:0][1:0] order;
  logic [1:0] point_a;
  logic [1:0] point_b;
  logic [1:0] point_c;
  logic [2:0] pair_in;
  logic [2:0] pair_out;
  event_copy_t copy;
  pair_t pair_before;
  pair_t pair_after;

  always_comb begin
    vertex_valid = order_valid || pending_valid;
    vertex.tag = order_valid ? order_tag : pending_tag;
    vertex.last = order_valid ? order_last : pending_last;
    vertex.index = order_valid ? order_index : pending_index;
    vertex_four = order_valid ? order_four : 1'b1;
    vertex.second = !order_valid;
    order = ordering(vertex_four, vertex.index);
    point_a = vertex.second ? order[1] : order[0];
    point_b = vertex.second ? order[2] : order[1];
    point_c = vertex.second ? order[3] : order[2];
    pair_in = pair_number(point_a, point_b);
    pair_out = pair_number(point_b, point_c);
    copy = event_copy[vertex.tag];
    vertex.weight = vertex.second ? copy.weight_third : copy.weight_second;
    pair_before = pick_pair(copy.pairs, pair_in);
    pair_after = pick_pair(copy.pairs, pair_out);
  end

  logic signed [5:0] in_columns;
  logic signed [4:0] in_rows;
  logic signed [7:0] in_dz;
  logic signed [5:0] out_columns;
  logic signed [4:0] out_rows;
  logic signed [7:0] out_dz;
  logic [10:0] length_in;
  logic [10:0] length_out;
  logic flip;
  logic [12:0] energy_middle;
  logic [12:0] energy_after;
  logic [12:0] energy_last;

  always_ff @(posedge gated_clk) begin
    in_columns <= pair_before.columns;
    in_rows <= pair_before.rows;
    in_dz <= pair_before.dz;
    out_columns <= pair_after.columns;
    out_rows <= pair_after.rows;
    out_dz <= pair_after.dz;
    length_in <= pair_before.length;
    length_out <= pair_after.length;
    flip <= (point_a > point_b) ^ (point_b > point_c);
    energy_middle <= copy.energy[point_b];
    energy_after <= copy.energy[point_c];
    energy_last <= !vertex.second && vertex_four ? copy.energy[order[3]] : 13'd0;
  end

  // Advance the valid and ordering fields with the data
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], vertex_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    meta[1] <= vertex;
    for (int stage = 2; stage <= STAGES; stage++) begin
      meta[stage] <= meta[stage-1];
    end
  end

  // Stage 2: dot product, L_in L_out, energies
  logic signed [18:0] dot;
  logic [21:0] lengths;
  logic [13:0] energy_following;
  logic [14:0] energy_total;
  logic [12:0] energy_middle_2;
  logic flip_2;

  always_ff @(posedge gated_clk) begin
    dot <= ((19'(in_columns) * 19'(out_columns) + 19'(in_rows) * 19'(out_rows)) << 8) + 19'(in_dz) * 19'(out_dz);
    lengths <= length_in * length_out;
    energy_following <= 14'(energy_after) + 14'(energy_last);
    energy_total <= 15'(energy_after) + 15'(energy_last) + 15'(energy_middle);
    energy_middle_2 <= energy_middle;
    flip_2 <= flip;
  end

  // Stage 3: G with the orientation of the pair vectors, halves of Q and of E_b L_in L_out
  logic signed [22:0] geometric;
  logic [21:0] q_low;
  logic [21:0] q_high;
  logic [23:0] x_low;
  logic [23:0] x_high;
  logic [21:0] lengths_3;

  always_ff @(posedge gated_clk) begin
    geometric <= flip_2 ? -{dot, 4'd0} : {dot, 4'd0};
    q_low <= energy_total * energy_following[6:0];
    q_high <= energy_total * energy_following[13:7];
    x_low <= energy_middle_2 * lengths[10:0];
    x_high <= energy_middle_2 * lengths[21:11];
    lengths_3 <= lengths;
  end

  // Stage 4: Q and E_b L_in L_out
  logic [28:0] q;
  logic [34:0] x;
  logic signed [22:0] geometric_4;
  logic [21:0] lengths_4;

  always_ff @(posedge gated_clk) begin
    q <= 29'(q_low) + (29'(q_high) << 7);
    x <= 35'(x_low) + (35'(x_high) << 11);
    geometric_4 <= geometric;
    lengths_4 <= lengths_3;
  end

  // Stage 5: halves of Q G and P = Q L_in L_out, and 511 E_b L_in L_out
  logic [40:0] g_low;
  logic signed [40:0] g_high;
  logic [39:0] p_low;
  logic [39:0] p_high;
  logic [43:0] rest;

  always_ff @(posedge gated_clk) begin
    g_low <= q * geometric_4[11:0];
    g_high <= $signed({1'b0, q}) * $signed(geometric_4[22:12]);
    p_low <= q * lengths_4[10:0];
    p_high <= q * lengths_4[21:11];
    rest <= {x, 9'd0} - 44'(x);
  end

  // Stage 6: R = Q G - P + 511 E_b L_in L_out, and P
  logic signed [52:0] residual;
  logic [50:0] p;

  always_ff @(posedge gated_clk) begin
    residual <= 53'(g_low) + (53'(g_high) << 12) - 53'(p_low) - (53'(p_high) << 11) + 53'(rest);
    p <= 51'(p_low) + (51'(p_high) << 11);
  end

  // Stage 7: leading one of P, shifts by whole bytes and the saturation test
  logic signed [72:0] residual_wide;
  logic [5:0] lead;
  logic [52:0] above_limit;
  logic [30:0] residual_window;
  logic [12:0] p_window;
  logic [2:0] lead_fine;
  logic saturate;
  logic p_zero;

  always_comb begin
    lead = leading_one(56'(p));
    residual_wide = {residual, 20'd0};
    for (int position = 0; position < 53; position++) begin
      above_limit[position] = 7'(position) >= 7'(lead) + 7'd3;
    end
  end

  // Saturate only upwards. G >= -1.04 L_in L_out and C <= Q give R >= -2.04 P, so Rs never falls below -2^23.
  always_ff @(posedge gated_clk) begin
    residual_window <= 31'(residual_wide >>> {lead[5:3], 3'd0});
    p_window <= 13'({p, 6'd0} >> {lead[5:3], 3'd0});
    lead_fine <= lead[2:0];
    saturate <= !residual[52] && (|(residual & above_limit));
    p_zero <= p == '0;
  end

  // Stage 8: fine shift, saturation and reciprocal lookup
  logic [23:0] residual_shifted;
  logic [5:0] p_shifted;
  logic signed [23:0] residual_scaled;
  logic [14:0] recip;
  logic p_zero_8;

  assign residual_shifted = 24'(residual_window >> lead_fine);
  assign p_shifted = 6'(p_window >> lead_fine);

  always_ff @(posedge gated_clk) begin
    residual_scaled <= saturate ? 24'sh7f_ffff : residual_shifted;
    recip <= RECIP[p_shifted];
    p_zero_8 <= p_zero;
  end

  // Stage 9: halves of Rs recip
  logic signed [31:0] n_low;
  logic signed [30:0] n_high;
  logic p_zero_9;

  always_ff @(posedge gated_clk) begin
    n_low <= residual_scaled * $signed({1'b0, recip[7:0]});
    n_high <= residual_scaled * $signed({1'b0, recip[14:8]});
    p_zero_9 <= p_zero_8;
  end

  // Stage 10: N and its magnitude
  logic [38:0] normalised;
  logic [15:0] residual_n;
  logic [14:0] magnitude;

  // Leave out the clamp of N to 32767 in magnitude, because |Rs| <= 2^23 and recip <= 32514 keep N within 32514.
  assign normalised = 39'(n_low) + (39'(n_high) << 8);
  assign residual_n = 16'(normalised >> 23);

  always_ff @(posedge gated_clk) begin
    if (p_zero_9) begin
      magnitude <= 15'h7fff;
    end else if (residual_n[15]) begin
      magnitude <= 15'(-residual_n);
    end else begin
      magnitude <= residual_n[14:0];
    end
  end

  // Stage 11 and 12: N squared from its upper and lower parts
  logic [13:0] square_high;
  logic [14:0] square_middle;
  logic [15:0] square_low;
  logic [29:0] square;

  always_ff @(posedge gated_clk) begin
    square_high <= magnitude[14:8] * magnitude[14:8];
    square_middle <= magnitude[14:8] * magnitude[7:0];
    square_low <= magnitude[7:0] * magnitude[7:0];
    square <= (30'(square_high) << 16) + (30'(square_middle) << 9) + 30'(square_low);
  end

  // Stage 13: weighted term
  logic [37:0] weighted;
  logic [29:0] term;

  assign weighted = square * meta[12].weight;

  always_ff @(posedge gated_clk) begin
    term <= 30'(weighted >> 8);
  end

  // Sum the ordering's vertices, one cycle after its first vertex
  logic first_valid;
  logic first_tag;
  logic first_last;
  logic [4:0] first_index;
  logic [29:0] first_term;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      first_valid <= valid[STAGES] && !meta[STAGES].second;
      result_valid <= first_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    first_tag <= meta[STAGES].tag;
    first_last <= meta[STAGES].last;
    first_index <= meta[STAGES].index;
    first_term <= term;
    result_tag <= first_tag;
    result_last <= first_last;
    result_index <= first_index;
    result_score <= 31'(first_term) + (valid[STAGES] && meta[STAGES].second ? 31'(term) : 31'd0);
  end

  assign busy = pending_valid || (|valid) || first_valid || result_valid;

endmodule
