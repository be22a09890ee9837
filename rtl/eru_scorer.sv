// Vertex-check scorer
module eru_scorer
  import eru_pkg::*;
  import eru_score_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pre_valid,
  output logic pre_ready,
  input  pair_entry_t pre_entry,
  input  logic kin_valid,
  output logic kin_ready,
  input  staged_entry_t kin_entry,
  output logic kin_record_valid,
  input  logic kin_record_ready,
  output record_t kin_record,
  output logic lane_record_valid,
  input  logic lane_record_ready,
  output record_t lane_record,
  output logic [31:0] kinematic_drops
);

  localparam int ORDERS = 6;
  localparam int SLOT_BITS = $clog2(ORDERS);
  localparam int LEVELS = $clog2(LANES);
  localparam int LEAVES = 1 << LEVELS;
  localparam int RANK_BITS = $clog2(LANES + 1);

  // Ordering key: score, then index, so that the least key is the first ordering with the least score
  typedef logic [35:0] key_t;

  // Minimum of each event tag over a group of lanes
  typedef struct packed {
    logic [1:0] valid;
    logic [1:0] last;
    key_t [1:0] key;
  } node_t;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    next_slot = slot == SLOT_BITS'(ORDERS - 1) ? '0 : slot + 1'b1;
  endfunction

  function automatic node_t combine(input node_t left, input node_t right);
    for (int tag = 0; tag < 2; tag++) begin
      combine.valid[tag] = left.valid[tag] || right.valid[tag];
      combine.last[tag] = left.last[tag] || right.last[tag];
      if (left.valid[tag] && (!right.valid[tag] || left.key[tag] < right.key[tag])) begin
        combine.key[tag] = left.key[tag];
      end else begin
        combine.key[tag] = right.key[tag];
      end
    end
  endfunction

  // What the record of a lane-path entry needs, kept in arrival order
  typedef struct packed {
    logic response;
    logic [2:0] count;
    logic [14:0] total_energy;
    logic [3:0][28:0] interactions;
    logic [31:0] word;
  } order_entry_t;

  logic gated_clk;
  logic clock_enable;
  logic [LANES-1:0] lane_busy;
  logic kinematic_busy;

  // Unit clock gate of the issue, minimum and record logic (each lane has its own)
  eru_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Kinematic path
  eru_kinematic u_kinematic (
    .clk(gated_clk),
    .rst_n(rst_n),
    .kin_valid(kin_valid),
    .kin_ready(kin_ready),
    .kin_entry(kin_entry),
    .kin_record_valid(kin_record_valid),
    .kin_record_ready(kin_record_ready),
    .kin_record(kin_record),
    .kinematic_drops(kinematic_drops),
    .busy(kinematic_busy)
  );

  // Issue state: the event being issued and the one behind it
  logic current_valid;
  logic current_tag;
  logic current_four;
  logic [4:0] current_next;
  logic [4:0] current_remaining;
  logic queued_valid;
  logic queued_tag;
  logic queued_four;
  logic [1:0] draining;

  // Repeater that loads every lane's event copy
  logic repeater_valid;
  logic repeater_slot;
  logic repeater_four;
  event_copy_t repeater_copy;
  logic load_slot;

  // Entry acceptance
  logic [2:0] occupancy;
  logic event_room;
  logic [$clog2(ORDERS+1)-1:0] order_count;
  logic order_room;
  logic accept;
  logic order_push;
  logic order_pop;

  assign occupancy = 3'(repeater_valid) + 3'(current_valid) + 3'(queued_valid) + 3'(draining[0]) + 3'(draining[1]);
  assign event_room = occupancy < 3'd2;
  assign order_room = order_count != ($clog2(ORDERS+1))'(ORDERS);
  assign pre_ready = order_room && (event_room || !pre_entry.scored);
  assign accept = pre_valid && pre_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      repeater_valid <= 1'b0;
      load_slot <= 1'b0;
    end else begin
      repeater_valid <= accept && pre_entry.scored;
      if (accept && pre_entry.scored) begin
        load_slot <= !load_slot;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept && pre_entry.scored) begin
      repeater_slot <= load_slot;
      repeater_four <= pre_entry.count[2];
      repeater_copy <= pre_entry.copy;
    end
  end

  // Issue orderings to the free lanes in lane order, current event first
  logic [LANES-1:0] order_valid;
  logic [LANES-1:0] order_tag;
  logic [LANES-1:0] order_four;
  logic [LANES-1:0] order_last;
  logic [LANES-1:0][4:0] order_index;
  logic [LANES-1:0] free;
  logic [LANES-1:0][RANK_BITS-1:0] rank;
  logic [RANK_BITS-1:0] free_count;
  logic current_done;
  logic [4:0] queued_used;
  logic [LANES-1:0] issue_current;
  logic [LANES-1:0] issue_queued;

  always_comb begin
    free_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      free[lane] = !(order_valid[lane] && order_four[lane]);
      rank[lane] = free_count;
      free_count = free_count + RANK_BITS'(free[lane]);
    end
    current_done = current_valid && 5'(free_count) >= current_remaining;
    queued_used = 5'(free_count) - current_remaining;
    for (int lane = 0; lane < LANES; lane++) begin
      issue_current[lane] = free[lane] && current_valid && 5'(rank[lane]) < current_remaining;
      issue_queued[lane] = free[lane] && queued_valid && 5'(rank[lane]) >= current_remaining;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= '0;
    end else begin
      order_valid <= issue_current | issue_queued;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_current[lane]) begin
        order_tag[lane] <= current_tag;
        order_four[lane] <= current_four;
        order_index[lane] <= current_next + 5'(rank[lane]);
        order_last[lane] <= 5'(rank[lane]) + 5'd1 == current_remaining;
      end else begin
        order_tag[lane] <= queued_tag;
        order_four[lane] <= queued_four;
        order_index[lane] <= 5'(rank[lane]) - current_remaining;
        order_last[lane] <= 1'b0;
      end
    end
  end

  // Advance the event queue; the repeater's event joins at its back
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      queued_valid <= 1'b0;
      draining <= '0;
    end else begin
      draining <= '0;
      if (current_done) begin
        draining[current_tag] <= 1'b1;
      end
      if (current_done || !current_valid) begin
        current_valid <= queued_valid || repeater_valid;
        queued_valid <= queued_valid && repeater_valid;
      end else begin
        queued_valid <= queued_valid || repeater_valid;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (current_done || !current_valid) begin
      if (queued_valid && current_done) begin
        current_tag <= queued_tag;
        current_four <= queued_four;
        current_next <= queued_used;
        current_remaining <= (queued_four ? 5'd24 : 5'd6) - queued_used;
      end else if (queued_valid) begin
        current_tag <= queued_tag;
        current_four <= queued_four;
        current_next <= 5'd0;
        current_remaining <= queued_four ? 5'd24 : 5'd6;
      end else begin
        current_tag <= repeater_slot;
        current_four <= repeater_four;
        current_next <= 5'd0;
        current_remaining <= repeater_four ? 5'd24 : 5'd6;
      end
      queued_tag <= repeater_slot;
      queued_four <= repeater_four;
    end else begin
      current_next <= current_next + 5'(free_count);
      current_remaining <= current_remaining - 5'(free_count);
      if (!queued_valid) begin
        queued_tag <= repeater_slot;
        queued_four <= repeater_four;
      end
    end
  end

  // Lanes
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] result_tag;
  logic [LANES-1:0] result_last;
  logic [LANES-1:0][4:0] result_index;
  logic [LANES-1:0][30:0] result_score;

  eru_lane u_lane [LANES-1:0] (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(repeater_valid),
    .load_slot(repeater_slot),
    .load_copy(repeater_copy),
    .order_valid(order_valid),
    .order_tag(order_tag),
    .order_four(order_four),
    .order_last(order_last),
    .order_index(order_index),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_last(result_last),
    .result_index(result_index),
    .result_score(result_score),
    .busy(lane_busy)
  );

  // Minimum over the lanes, one tree level per cycle
  node_t [LEAVES-1:0] leaf;

  always_comb begin
    leaf = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      leaf[lane].valid[0] = result_valid[lane] && !result_tag[lane];
      leaf[lane].valid[1] = result_valid[lane] && result_tag[lane];
      leaf[lane].last[0] = result_last[lane] && !result_tag[lane];
      leaf[lane].last[1] = result_last[lane] && result_tag[lane];
      leaf[lane].key[0] = {result_score[lane], result_index[lane]};
      leaf[lane].key[1] = {result_score[lane], result_index[lane]};
    end
  end

  logic [LEVELS:1] level_busy;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;
    node_t [NODES-1:0] node;
    node_t [NODES-1:0] joined;
    node_t [2*NODES-1:0] below;
    logic [NODES-1:0][1:0] node_valid;
    logic [NODES-1:0][1:0] node_last;
    key_t [NODES-1:0][1:0] node_key;

    if (level == 1) begin : g_leaves
      assign below = leaf;
    end else begin : g_nodes
      assign below = g_level[level-1].node;
    end

    always_comb begin
      for (int index = 0; index < NODES; index++) begin
        joined[index] = combine(below[2*index], below[2*index+1]);
        node[index].valid = node_valid[index];
        node[index].last = node_last[index];
        node[index].key = node_key[index];
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        node_valid <= '0;
      end else begin
        for (int index = 0; index < NODES; index++) begin
          node_valid[index] <= joined[index].valid;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      for (int index = 0; index < NODES; index++) begin
        node_last[index] <= joined[index].last;
        node_key[index] <= joined[index].key;
      end
    end

    assign level_busy[level] = |node_valid;
  end

  // Running minimum of each tag, closed by the event's last ordering
  node_t tree;
  logic [1:0] held_valid;
  key_t [1:0] held_key;
  key_t [1:0] least;
  logic close;
  key_t close_key;

  assign tree = g_level[LEVELS].node[0];

  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      least[tag] = held_valid[tag] && held_key[tag] < tree.key[tag] ? held_key[tag] : tree.key[tag];
    end
    close = 1'b0;
    close_key = least[0];
    for (int tag = 0; tag < 2; tag++) begin
      if (tree.valid[tag] && tree.last[tag]) begin
        close = 1'b1;
        close_key = least[tag];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      for (int tag = 0; tag < 2; tag++) begin
        if (tree.valid[tag]) begin
          held_valid[tag] <= !tree.last[tag];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int tag = 0; tag < 2; tag++) begin
      if (tree.valid[tag]) begin
        held_key[tag] <= least[tag];
      end
    end
  end

  // Results of closed events, in event order
  key_t [ORDERS-1:0] results;
  logic [SLOT_BITS-1:0] result_write;
  logic [SLOT_BITS-1:0] result_read;
  logic [$clog2(ORDERS+1)-1:0] result_count;
  logic result_pop;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read <= '0;
      result_count <= '0;
    end else begin
      if (close) begin
        result_write <= next_slot(result_write);
      end
      if (result_pop) begin
        result_read <= next_slot(result_read);
      end
      result_count <= result_count + ($clog2(ORDERS+1))'(close) - ($clog2(ORDERS+1))'(result_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (close) begin
      results[result_write] <= close_key;
    end
  end

  // Lane-path entries in arrival order
  order_entry_t [ORDERS-1:0] orders;
  order_entry_t arriving;
  order_entry_t head;
  logic [SLOT_BITS-1:0] order_write;
  logic [SLOT_BITS-1:0] order_read;

  assign order_push = accept && (pre_entry.scored || pre_entry.entry[63:62] == KIND_READ);

  always_comb begin
    arriving.response = !pre_entry.scored;
    arriving.count = pre_entry.count;
    arriving.total_energy = pre_entry.total_energy;
    arriving.word = pre_entry.entry[31:0];
    for (int slot = 0; slot < 4; slot++) begin
      arriving.interactions[slot] = pre_entry.entry[32*slot+32 +: 29];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_write <= next_slot(order_write);
      end
      if (order_pop) begin
        order_read <= next_slot(order_read);
      end
      order_count <= order_count + ($clog2(ORDERS+1))'(order_push) - ($clog2(ORDERS+1))'(order_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (order_push) begin
      orders[order_write] <= arriving;
    end
  end

  // Record of the entry at the head, once its event has closed
  logic head_ready;
  logic [1:0][1:0] chosen;
  key_t head_key;
  logic record_response;
  logic [31:0] record_word;
  logic [15:0] record_middle;
  logic [28:0] record_first;
  logic [28:0] record_second;
  logic [14:0] record_total;
  logic [30:0] record_score;

  // Read the queues with every pointer value defined: the pointers wrap at ORDERS, and a value past it,
  // which never occurs, reads the last entry rather than an unknown one
  always_comb begin
    head = orders[ORDERS-1];
    head_key = results[ORDERS-1];
    for (int entry = 0; entry < ORDERS - 1; entry++) begin
      if (order_read == ($bits(order_read))'(entry)) begin
        head = orders[entry];
      end
      if (result_read == ($bits(result_read))'(entry)) begin
        head_key = results[entry];
      end
    end
  end
  assign head_ready = order_count != '0 && (head.response || result_count != '0);
  assign order_pop = head_ready && (!lane_record_valid || lane_record_ready);
  assign result_pop = order_pop && !head.response;
  assign chosen = 4'(ordering(head.count[2], head_key[4:0]));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_record_valid <= 1'b0;
    end else if (!lane_record_valid || lane_record_ready) begin
      lane_record_valid <= head_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (order_pop) begin
      record_response <= head.response;
      record_word <= head.word;
      if (head.response) begin
        record_middle <= head.interactions[1][15:0];
        record_first <= '0;
        record_second <= '0;
        record_total <= '0;
        record_score <= '0;
      end else begin
        record_middle <= {7'd0, head_key[4:0], 1'b1, head.count};
        record_first <= head.interactions[chosen[0]];
        record_second <= head.interactions[chosen[1]];
        record_total <= head.total_energy;
        record_score <= head_key[35:5];
      end
    end
  end

  always_comb begin
    lane_record.response = record_response;
    lane_record.beats[0] = {2'd0, record_response, !record_response, 12'd0, record_middle, record_word};
    lane_record.beats[1] = {3'd0, record_second, 3'd0, record_first};
    lane_record.beats[2] = {1'b0, record_score, 16'd0, 1'b0, record_total};
  end

  // Reset term of the clock enable, registered beside the gate
  logic gate_reset;

  eru_gate_reset u_gate_reset (
    .clk(clk),
    .rst_n(rst_n),
    .gate_reset(gate_reset)
  );

  // Keep the unit clock running while anything is in flight
  assign clock_enable = pre_valid || kin_valid || kinematic_busy || repeater_valid || current_valid || queued_valid
      || (|draining) || (|order_valid) || (|lane_busy) || (|level_busy) || (|held_valid) || order_count != '0
      || lane_record_valid || gate_reset;

endmodule
