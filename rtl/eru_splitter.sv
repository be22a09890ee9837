// Interaction splitter
module eru_splitter
  import eru_pkg::*;
(
  input  logic clk,
  input  logic srst_n,
  input  logic scan_en,
  input  logic entry_valid,
  input  parsed_entry_t entry,
  output logic split_valid,
  output split_entry_t split
);

  localparam int HITS = 8;
  localparam int PAIRS = 28;
  localparam int SLOTS = 4;

  // Position of pair (low, high) in a packed upper triangle
  function automatic int pair_index(input int low, input int high);
    pair_index = low * HITS - (low * (low + 1)) / 2 + high - low - 1;
  endfunction

  // Column and row of every pixel value, as a constant table
  function automatic logic [255:0][8:0] position_table();
    for (int pixel = 0; pixel < 256; pixel++) begin
      position_table[pixel] = {4'(pixel / COLUMNS), 5'(pixel % COLUMNS)};
    end
  endfunction

  localparam logic [255:0][8:0] POSITION = position_table();

  // Two coordinates that differ by at most one
  function automatic logic near(input logic [4:0] first, input logic [4:0] second);
    near = first == second || first == second + 5'd1 || second == first + 5'd1;
  endfunction

  // Boolean matrix product, as one step of the transitive closure
  function automatic logic [HITS-1:0][HITS-1:0] square(input logic [HITS-1:0][HITS-1:0] reach);
    for (int from = 0; from < HITS; from++) begin
      for (int to = 0; to < HITS; to++) begin
        square[from][to] = 1'b0;
        for (int via = 0; via < HITS; via++) begin
          square[from][to] = square[from][to] | (reach[from][via] & reach[via][to]);
        end
      end
    end
  endfunction

  logic gated_clk;
  logic clock_enable;

  // Hold stage 1
  logic valid_1;
  logic [1:0] kind_1;
  logic [31:0] timestamp_1;
  logic [3:0] target_1;
  logic [11:0] address_1;
  logic [31:0] data_1;
  logic [HITS-1:0] present_1;
  logic [PAIRS-1:0] link_1;
  logic [PAIRS-1:0] wins_1;
  logic [HITS-1:0][31:0] hits_1;

  // Hold stage 2
  logic valid_2;
  logic drop_2;
  logic [2:0] count_2;
  logic [1:0] kind_2;
  logic [31:0] timestamp_2;
  logic [3:0] target_2;
  logic [11:0] address_2;
  logic [31:0] data_2;
  logic [SLOTS-1:0][HITS-1:0] member_2;
  logic [PAIRS-1:0] wins_2;
  logic [HITS-1:0][31:0] hits_2;
  logic [HITS/2-1:0][12:0] pair_sum_2;

  logic [31:0] split_drops;

  // Gate the unit clock, open during reset
  assign clock_enable = entry_valid || valid_1 || valid_2 || split_valid || !srst_n;

  eru_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Find positions, adjacency and amplitude order
  logic [HITS-1:0] present;
  logic [HITS-1:0][3:0] row;
  logic [HITS-1:0][4:0] column;
  logic [PAIRS-1:0] link;
  logic [PAIRS-1:0] wins;

  always_comb begin
    for (int hit = 0; hit < HITS; hit++) begin
      present[hit] = entry.kind == KIND_EVENT && 4'(hit) < entry.hit_count;
      {row[hit], column[hit]} = POSITION[entry.hits[hit][31:24]];
    end
    for (int low = 0; low < HITS; low++) begin
      for (int high = low + 1; high < HITS; high++) begin
        link[pair_index(low, high)] = present[low] && present[high]
            && near(column[low], column[high]) && near({1'b0, row[low]}, {1'b0, row[high]});
        wins[pair_index(low, high)] = entry.hits[low][23:12] >= entry.hits[high][23:12];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= entry_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    kind_1 <= entry.kind;
    timestamp_1 <= entry.timestamp;
    target_1 <= entry.target;
    address_1 <= entry.address;
    data_1 <= entry.data;
    present_1 <= present;
    link_1 <= link;
    wins_1 <= wins;
    hits_1 <= entry.hits;
  end

  // Find connected components
  logic [HITS-1:0][HITS-1:0] reach;
  logic [HITS-1:0][HITS-1:0] closure;
  logic [HITS-1:0] root;
  logic [HITS-1:0][3:0] roots_below;
  logic [3:0] roots;
  logic [SLOTS-1:0][HITS-1:0] member;
  logic drop;

  always_comb begin
    for (int from = 0; from < HITS; from++) begin
      for (int to = 0; to < HITS; to++) begin
        if (from == to) begin
          reach[from][to] = present_1[from];
        end else if (from < to) begin
          reach[from][to] = link_1[pair_index(from, to)];
        end else begin
          reach[from][to] = link_1[pair_index(to, from)];
        end
      end
    end
  end

  // Square three times to reach paths of up to eight hops
  assign closure = square(square(square(reach)));

  // Mark the lowest hit of each component
  always_comb begin
    for (int hit = 0; hit < HITS; hit++) begin
      root[hit] = present_1[hit];
      for (int lower = 0; lower < hit; lower++) begin
        root[hit] = root[hit] && !closure[hit][lower];
      end
    end
  end

  // Count the interactions below each hit
  always_comb begin
    for (int hit = 0; hit < HITS; hit++) begin
      roots_below[hit] = 4'd0;
      for (int lower = 0; lower < hit; lower++) begin
        roots_below[hit] = roots_below[hit] + {3'd0, root[lower]};
      end
    end
    roots = roots_below[HITS-1] + {3'd0, root[HITS-1]};
  end

  // Number interactions by their lowest hit
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      member[slot] = '0;
      for (int hit = 0; hit < HITS; hit++) begin
        if (root[hit] && roots_below[hit] == 4'(slot)) begin
          member[slot] = member[slot] | closure[hit];
        end
      end
    end
  end

  // Drop an event with one interaction or more than four
  assign drop = kind_1 == KIND_EVENT && (roots < 4'd2 || roots > 4'd4);

  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    drop_2 <= drop;
    count_2 <= kind_1 == KIND_EVENT ? roots[2:0] : 3'd0;
    kind_2 <= kind_1;
    timestamp_2 <= timestamp_1;
    target_2 <= target_1;
    address_2 <= address_1;
    data_2 <= data_1;
    member_2 <= member;
    wins_2 <= wins_1;
    hits_2 <= hits_1;
    for (int pair = 0; pair < HITS / 2; pair++) begin
      pair_sum_2[pair] <= {1'b0, hits_1[2 * pair][23:12]} + {1'b0, hits_1[2 * pair + 1][23:12]};
    end
  end

  // Pick the largest hit of each interaction
  logic [HITS-1:0][HITS-1:0] beats;
  logic [SLOTS-1:0][HITS-1:0] largest;
  split_interaction_t [SLOTS-1:0] interactions;
  logic [SLOTS-1:0][HITS/2-1:0][12:0] pair_share;
  logic [SLOTS-1:0][14:0] amplitude;
  logic [31:0] data;

  // Let the lower index win a tie
  always_comb begin
    for (int hit = 0; hit < HITS; hit++) begin
      for (int other = 0; other < HITS; other++) begin
        if (hit == other) begin
          beats[hit][other] = 1'b1;
        end else if (hit < other) begin
          beats[hit][other] = wins_2[pair_index(hit, other)];
        end else begin
          beats[hit][other] = !wins_2[pair_index(other, hit)];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      interactions[slot] = '0;
      for (int hit = 0; hit < HITS; hit++) begin
        largest[slot][hit] = member_2[slot][hit];
        for (int other = 0; other < HITS; other++) begin
          largest[slot][hit] = largest[slot][hit] && (beats[hit][other] || !member_2[slot][other]);
        end
      end
      for (int hit = 0; hit < HITS; hit++) begin
        if (largest[slot][hit]) begin
          interactions[slot].pixel = interactions[slot].pixel | hits_2[hit][31:24];
          interactions[slot].drift = interactions[slot].drift | hits_2[hit][11:0];
        end
      end
    end
  end

  // Sum the amplitudes by pairs of hits, whose sums stage 2 has taken ahead
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int pair = 0; pair < HITS / 2; pair++) begin
        case (member_2[slot][2 * pair +: 2])
          2'b01: pair_share[slot][pair] = {1'b0, hits_2[2 * pair][23:12]};
          2'b10: pair_share[slot][pair] = {1'b0, hits_2[2 * pair + 1][23:12]};
          2'b11: pair_share[slot][pair] = pair_sum_2[pair];
          default: pair_share[slot][pair] = '0;
        endcase
      end
      amplitude[slot] = 15'(pair_share[slot][0]) + 15'(pair_share[slot][1])
          + 15'(pair_share[slot][2]) + 15'(pair_share[slot][3]);
    end
  end

  // Fill a readback of SPLIT_DROPS
  always_comb begin
    data = data_2;
    if (kind_2 == KIND_READ && target_2 == TARGET_REGISTER && address_2 == REG_SPLIT_DROPS) begin
      data = split_drops;
    end
  end

  // Count drops
  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      split_valid <= 1'b0;
      split_drops <= '0;
    end else begin
      split_valid <= valid_2 && !drop_2;
      if (valid_2 && drop_2) begin
        split_drops <= split_drops + 32'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    split.kind <= kind_2;
    split.timestamp <= timestamp_2;
    split.count <= count_2;
    for (int slot = 0; slot < SLOTS; slot++) begin
      split.interactions[slot].pixel <= interactions[slot].pixel;
      split.interactions[slot].amplitude <= amplitude[slot];
      split.interactions[slot].drift <= interactions[slot].drift;
    end
    split.target <= target_2;
    split.address <= address_2;
    split.data <= data;
  end

endmodule
