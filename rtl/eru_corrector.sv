// Depth and energy corrector
module eru_corrector
  import eru_pkg::*;
(
  input  logic clk,
  input  logic srst_n,
  input  logic scan_en,
  input  logic split_valid,
  input  split_entry_t split,
  output logic staged_valid,
  output staged_entry_t staged
);

  localparam int BANKS = 8;
  localparam int GROUPS = 2;
  localparam int DEPTH_PRODUCT = 28;
  localparam int ENERGY_SUM = 34;

  // Entry fields that travel with a slot
  typedef struct packed {
    logic [1:0] kind;
    logic second;
    logic more;
    logic [3:0] target;
    logic [11:0] address;
    logic [31:0] word;
  } slot_info_t;

  typedef struct packed {
    logic present;
    logic [7:0] pixel;
    logic [14:0] amplitude;
    logic [11:0] drift;
  } slot_interaction_t;

  // Carry-save adder on whole rows
  function automatic logic [DEPTH_PRODUCT-1:0] depth_sum3(
    input logic [DEPTH_PRODUCT-1:0] first,
    input logic [DEPTH_PRODUCT-1:0] second,
    input logic [DEPTH_PRODUCT-1:0] third
  );
    depth_sum3 = first ^ second ^ third;
  endfunction

  function automatic logic [DEPTH_PRODUCT-1:0] depth_carry3(
    input logic [DEPTH_PRODUCT-1:0] first,
    input logic [DEPTH_PRODUCT-1:0] second,
    input logic [DEPTH_PRODUCT-1:0] third
  );
    logic [DEPTH_PRODUCT-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    depth_carry3 = majority << 1;
  endfunction

  function automatic logic [ENERGY_SUM-1:0] energy_sum3(
    input logic [ENERGY_SUM-1:0] first,
    input logic [ENERGY_SUM-1:0] second,
    input logic [ENERGY_SUM-1:0] third
  );
    energy_sum3 = first ^ second ^ third;
  endfunction

  function automatic logic [ENERGY_SUM-1:0] energy_carry3(
    input logic [ENERGY_SUM-1:0] first,
    input logic [ENERGY_SUM-1:0] second,
    input logic [ENERGY_SUM-1:0] third
  );
    logic [ENERGY_SUM-1:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    energy_carry3 = majority << 1;
  endfunction

  // Column and row of a pixel
  function automatic logic [8:0] pixel_place(input logic [7:0] pixel);
    logic [3:0] row;
    logic [4:0] column;
    row = 4'd0;
    for (int index = 1; index < ROWS; index++) begin
      if (pixel >= 8'(index * COLUMNS)) begin
        row = 4'(index);
      end
    end
    column = 5'(pixel - 8'(row) * 8'(COLUMNS));
    pixel_place = {row, column};
  endfunction

  logic gated_clk;
  logic clock_enable;

  // Second pair of an event with three or four interactions
  logic pair_pending;
  slot_interaction_t [1:0] pair_hold;

  // Depth address stage
  logic slot_valid;
  slot_info_t slot_info;
  slot_interaction_t [1:0] slot_pair;
  logic slot_event;
  logic depth_entry;
  logic depth_select0_n;
  logic depth_write_enable0_n;
  logic [7:0] depth_address0;
  logic [31:0] depth_write_data0;
  logic [31:0] depth_read_data0;
  logic depth_select1_n;
  logic [7:0] depth_address1;
  logic [31:0] depth_read_data1;

  // Stage registers, named by the stage that loads them
  logic valid_1;
  slot_info_t info_1;
  slot_interaction_t [1:0] pair_1;

  logic valid_2;
  slot_info_t info_2;
  slot_interaction_t [1:0] pair_2;
  logic [1:0][31:0] depth_word_2;

  logic valid_3;
  slot_info_t info_3;
  logic [1:0] present_3;
  logic [1:0][7:0] pixel_3;
  logic [1:0][14:0] amplitude_3;
  logic [1:0][11:0] difference_3;
  logic [1:0][15:0] slope_3;
  logic [1:0][17:0] slope_triple_3;

  logic valid_4;
  slot_info_t info_4;
  logic [1:0] present_4;
  logic [1:0][7:0] pixel_4;
  logic [1:0][14:0] amplitude_4;
  logic [1:0][6:0] depth_4;

  logic valid_5;
  slot_info_t info_5;
  logic [1:0] present_5;
  logic [1:0][7:0] pixel_5;
  logic [1:0][14:0] amplitude_5;
  logic [1:0][6:0] depth_5;
  logic [1:0][2:0] bank_5;

  logic valid_6;
  slot_info_t info_6;
  logic [1:0] present_6;
  logic [1:0][7:0] pixel_6;
  logic [1:0][14:0] amplitude_6;
  logic [1:0][6:0] depth_6;
  logic [1:0] bank_high_6;
  logic [GROUPS-1:0][1:0][31:0] group_word_6;

  logic valid_7;
  slot_info_t info_7;
  logic [1:0] present_7;
  logic [1:0][8:0] place_7;
  logic [1:0][14:0] amplitude_7;
  logic [1:0][6:0] depth_7;
  logic [1:0][15:0] gain_7;
  logic [1:0][17:0] gain_triple_7;
  logic [1:0][15:0] offset_7;

  logic valid_8;
  slot_info_t info_8;
  logic [1:0] present_8;
  logic [1:0][8:0] place_8;
  logic [1:0][6:0] depth_8;
  logic [1:0][ENERGY_SUM-1:0] energy_save_8;
  logic [1:0][ENERGY_SUM-1:0] energy_carry_8;

  // Unit clock gate
  assign clock_enable = !srst_n || split_valid || pair_pending || valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6 || valid_7 || valid_8 || staged_valid;

  eru_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Hold interactions 2 and 3 for the next cycle
  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      pair_pending <= 1'b0;
      pair_hold <= '0;
    end else begin
      pair_pending <= split_valid && split.kind == KIND_EVENT && split.count > 3'd2 && !pair_pending;
      pair_hold[0] <= {split.count > 3'd2, split.interactions[2]};
      pair_hold[1] <= {split.count > 3'd3, split.interactions[3]};
    end
  end

  // Select the slot entering the depth stage
  always_comb begin
    if (pair_pending) begin
      slot_valid = 1'b1;
      slot_info = '0;
      slot_info.kind = KIND_EVENT;
      slot_info.second = 1'b1;
      slot_pair = pair_hold;
    end else begin
      slot_valid = split_valid;
      slot_info.kind = split.kind;
      slot_info.second = 1'b0;
      slot_info.more = split.kind == KIND_EVENT && split.count > 3'd2;
      slot_info.target = split.target;
      slot_info.address = split.address;
      slot_info.word = split.kind == KIND_EVENT ? split.timestamp : split.data;
      slot_pair[0] = {split.kind == KIND_EVENT && split.count > 3'd0, split.interactions[0]};
      slot_pair[1] = {split.kind == KIND_EVENT && split.count > 3'd1, split.interactions[1]};
    end
  end

  // Drive the depth ports from the splitter's registers
  // The macro's own input registers form the depth address stage, and a table write happens in the read stage.
  assign slot_event = slot_info.kind == KIND_EVENT;
  assign depth_entry = !slot_event && slot_info.target == TARGET_DEPTH;
  assign depth_select0_n = !(slot_valid && (slot_event ? slot_pair[0].present : depth_entry));
  assign depth_write_enable0_n = !(slot_valid && depth_entry && slot_info.kind == KIND_WRITE);
  assign depth_address0 = slot_event ? slot_pair[0].pixel : slot_info.address[7:0];
  assign depth_write_data0 = slot_info.word;
  assign depth_select1_n = !(slot_valid && slot_event && slot_pair[1].present);
  assign depth_address1 = slot_pair[1].pixel;

  eru_sram_256x32 u_depth (
    .clk(gated_clk),
    .select0_n(depth_select0_n),
    .write_enable0_n(depth_write_enable0_n),
    .address0(depth_address0),
    .write_data0(depth_write_data0),
    .read_data0(depth_read_data0),
    .select1_n(depth_select1_n),
    .address1(depth_address1),
    .read_data1(depth_read_data1)
  );

  // Register the slot beside the depth read
  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_1 <= 1'b0;
      info_1 <= '0;
      pair_1 <= '0;
    end else begin
      valid_1 <= slot_valid;
      info_1 <= slot_info;
      pair_1 <= slot_pair;
    end
  end

  // Capture both depth ports in the channel
  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_2 <= 1'b0;
      info_2 <= '0;
      pair_2 <= '0;
      depth_word_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      info_2 <= info_1;
      pair_2 <= pair_1;
      depth_word_2[0] <= depth_read_data0;
      depth_word_2[1] <= depth_read_data1;
    end
  end

  // Subtract the drift offset and triple the slope
  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_3 <= 1'b0;
      info_3 <= '0;
      present_3 <= '0;
      pixel_3 <= '0;
      amplitude_3 <= '0;
      difference_3 <= '0;
      slope_3 <= '0;
      slope_triple_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      info_3 <= info_2;
      if (info_2.kind == KIND_READ && info_2.target == TARGET_DEPTH) begin
        info_3.word <= depth_word_2[0];
      end
      for (int port = 0; port < 2; port++) begin
        present_3[port] <= pair_2[port].present;
        pixel_3[port] <= pair_2[port].pixel;
        amplitude_3[port] <= pair_2[port].amplitude;
        if (pair_2[port].drift > depth_word_2[port][11:0]) begin
          difference_3[port] <= pair_2[port].drift - depth_word_2[port][11:0];
        end else begin
          difference_3[port] <= 12'd0;
        end
        slope_3[port] <= depth_word_2[port][27:12];
        slope_triple_3[port] <= {2'b00, depth_word_2[port][27:12]} + {1'b0, depth_word_2[port][27:12], 1'b0};
      end
    end
  end

  // Multiply in radix-4 rows through a carry-save tree, then clamp
  logic [1:0][5:0][DEPTH_PRODUCT-1:0] depth_row;
  logic [1:0][DEPTH_PRODUCT-1:0] depth_product;
  logic [1:0][6:0] depth_value;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [DEPTH_PRODUCT-1:0] multiple;
      logic [DEPTH_PRODUCT-1:0] sum_a;
      logic [DEPTH_PRODUCT-1:0] carry_a;
      logic [DEPTH_PRODUCT-1:0] sum_b;
      logic [DEPTH_PRODUCT-1:0] carry_b;
      logic [DEPTH_PRODUCT-1:0] sum_c;
      logic [DEPTH_PRODUCT-1:0] carry_c;
      logic [DEPTH_PRODUCT-1:0] sum_d;
      logic [DEPTH_PRODUCT-1:0] carry_d;
      for (int digit = 0; digit < 6; digit++) begin
        case (difference_3[port][2*digit+:2])
          2'd0: multiple = '0;
          2'd1: multiple = DEPTH_PRODUCT'(slope_3[port]);
          2'd2: multiple = DEPTH_PRODUCT'({slope_3[port], 1'b0});
          default: multiple = DEPTH_PRODUCT'(slope_triple_3[port]);
        endcase
        depth_row[port][digit] = multiple << (2 * digit);
      end
      sum_a = depth_sum3(depth_row[port][0], depth_row[port][1], depth_row[port][2]);
      carry_a = depth_carry3(depth_row[port][0], depth_row[port][1], depth_row[port][2]);
      sum_b = depth_sum3(depth_row[port][3], depth_row[port][4], depth_row[port][5]);
      carry_b = depth_carry3(depth_row[port][3], depth_row[port][4], depth_row[port][5]);
      sum_c = depth_sum3(sum_a, carry_a, sum_b);
      carry_c = depth_carry3(sum_a, carry_a, sum_b);
      sum_d = depth_sum3(sum_c, carry_c, carry_b);
      carry_d = depth_carry3(sum_c, carry_c, carry_b);
      depth_product[port] = sum_d + carry_d;
      if (depth_product[port][27:23] != 5'd0) begin
        depth_value[port] = 7'd127;
      end else begin
        depth_value[port] = depth_product[port][22:16];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_4 <= 1'b0;
      info_4 <= '0;
      present_4 <= '0;
      pixel_4 <= '0;
      amplitude_4 <= '0;
      depth_4 <= '0;
    end else begin
      valid_4 <= valid_3;
      info_4 <= info_3;
      present_4 <= present_3;
      pixel_4 <= pixel_3;
      amplitude_4 <= amplitude_3;
      depth_4 <= depth_value;
    end
  end

  // Gain address stage
  logic gain_event;
  logic gain_entry;
  logic gain_active0;
  logic gain_active1;
  logic [11:0] gain_address0;
  logic [11:0] gain_address1;
  logic gain_write_enable0_n;
  logic [BANKS-1:0] gain_select0_n;
  logic [BANKS-1:0] gain_select1_n;
  logic [BANKS-1:0][31:0] gain_read_data0;
  logic [BANKS-1:0][31:0] gain_read_data1;

  assign gain_event = info_4.kind == KIND_EVENT;
  assign gain_entry = !gain_event && info_4.target == TARGET_GAIN;
  assign gain_active0 = valid_4 && (gain_event ? present_4[0] : gain_entry);
  assign gain_active1 = valid_4 && gain_event && present_4[1];
  assign gain_address0 = gain_event ? {pixel_4[0], depth_4[0][6:3]} : info_4.address;
  assign gain_address1 = {pixel_4[1], depth_4[1][6:3]};
  assign gain_write_enable0_n = !(gain_entry && info_4.kind == KIND_WRITE);

  // Select only the addressed bank on each port
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_gain
    assign gain_select0_n[bank] = !(gain_active0 && gain_address0[11:9] == 3'(bank));
    assign gain_select1_n[bank] = !(gain_active1 && gain_address1[11:9] == 3'(bank));
  end

  eru_sram_512x32 u_gain_0 (
    .clk(gated_clk),
    .select0_n(gain_select0_n[0]),
    .write_enable0_n(gain_write_enable0_n),
    .address0(gain_address0[8:0]),
    .write_data0(info_4.word),
    .read_data0(gain_read_data0[0]),
    .select1_n(gain_select1_n[0]),
    .address1(gain_address1[8:0]),
    .read_data1(gain_read_data1[0])
  );

  eru_sram_512x32 u_gain_1 (
    .clk(gated_clk),
    .select0_n(gain_select0_n[1]),
    .write_enable0_n(gain_write_enable0_n),
    .address0(gain_address0[8:0]),
    .write_data0(info_4.word),
    .read_data0(gain_read_data0[1]),
    .select1_n(gain_select1_n[1]),
    .address1(gain_address1[8:0]),
    .read_data1(gain_read_data1[1])
  );

  eru_sram_512x32 u_gain_2 (
    .clk(gated_clk),
    .select0_n(gain_select0_n[2]),
    .write_enable0_n(gain_write_enable0_n),
    .address0(gain_address0[8:0]),
    .write_data0(info_4.word),
    .read_data0(gain_read_data0[2]),
    .select1_n(gain_select1_n[2]),
    .address1(gain_address1[8:0]),
    .read_data1(gain_read_data1[2])
  );

  eru_sram_512x32 u_gain_3 (
    .clk(gated_clk),
    .select0_n(gain_select0_n[3]),
    .write_enable0_n(gain_write_enable0_n),
    .address0(gain_address0[8:0]),
    .write_data0(info_4.word),
    .read_data0(gain_read_data0[3]),
    .select1_n(gain_select1_n[3]),
    .address1(gain_address1[8:0]),
    .read_data1(gain_read_data1[3])
  );

  eru_sram_512x32 u_gain_4 (
    .clk(gated_clk),
    .select0_n(gain_select0_n[4]),
    .write_enable0_n(gain_write_enable0_n),
    .address0(gain_address0[8:0]),
    .write_data0(info_4.word),
    .read_data0(gain_read_data0[4]),
    .select1_n(gain_select1_n[4]),
    .address1(gain_address1[8:0]),
    .read_data1(gain_read_data1[4])
  );

  eru_sram_512x32 u_gain_5 (
    .clk(gated_clk),
    .select0_n(gain_select0_n[5]),
    .write_enable0_n(gain_write_enable0_n),
    .address0(gain_address0[8:0]),
    .write_data0(info_4.word),
    .read_data0(gain_read_data0[5]),
    .select1_n(gain_select1_n[5]),
    .address1(gain_address1[8:0]),
    .read_data1(gain_read_data1[5])
  );

  eru_sram_512x32 u_gain_6 (
    .clk(gated_clk),
    .select0_n(gain_select0_n[6]),
    .write_enable0_n(gain_write_enable0_n),
    .address0(gain_address0[8:0]),
    .write_data0(info_4.word),
    .read_data0(gain_read_data0[6]),
    .select1_n(gain_select1_n[6]),
    .address1(gain_address1[8:0]),
    .read_data1(gain_read_data1[6])
  );

  eru_sram_512x32 u_gain_7 (
    .clk(gated_clk),
    .select0_n(gain_select0_n[7]),
    .write_enable0_n(gain_write_enable0_n),
    .address0(gain_address0[8:0]),
    .write_data0(info_4.word),
    .read_data0(gain_read_data0[7]),
    .select1_n(gain_select1_n[7]),
    .address1(gain_address1[8:0]),
    .read_data1(gain_read_data1[7])
  );

  // Register the slot beside the gain read
  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_5 <= 1'b0;
      info_5 <= '0;
      present_5 <= '0;
      pixel_5 <= '0;
      amplitude_5 <= '0;
      depth_5 <= '0;
      bank_5 <= '0;
    end else begin
      valid_5 <= valid_4;
      info_5 <= info_4;
      present_5 <= present_4;
      pixel_5 <= pixel_4;
      amplitude_5 <= amplitude_4;
      depth_5 <= depth_4;
      bank_5[0] <= gain_address0[11:9];
      bank_5[1] <= gain_address1[11:9];
    end
  end

  // Capture each group of four banks through a 4:1 mux in its channel
  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_6 <= 1'b0;
      info_6 <= '0;
      present_6 <= '0;
      pixel_6 <= '0;
      amplitude_6 <= '0;
      depth_6 <= '0;
      bank_high_6 <= '0;
      group_word_6 <= '0;
    end else begin
      valid_6 <= valid_5;
      info_6 <= info_5;
      present_6 <= present_5;
      pixel_6 <= pixel_5;
      amplitude_6 <= amplitude_5;
      depth_6 <= depth_5;
      bank_high_6[0] <= bank_5[0][2];
      bank_high_6[1] <= bank_5[1][2];
      for (int group = 0; group < GROUPS; group++) begin
        group_word_6[group][0] <= gain_read_data0[4 * group + int'(bank_5[0][1:0])];
        group_word_6[group][1] <= gain_read_data1[4 * group + int'(bank_5[1][1:0])];
      end
    end
  end

  // Choose the group
  logic [1:0][31:0] gain_word;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      gain_word[port] = group_word_6[int'(bank_high_6[port])][port];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_7 <= 1'b0;
      info_7 <= '0;
      present_7 <= '0;
      place_7 <= '0;
      amplitude_7 <= '0;
      depth_7 <= '0;
      gain_7 <= '0;
      gain_triple_7 <= '0;
      offset_7 <= '0;
    end else begin
      valid_7 <= valid_6;
      info_7 <= info_6;
      if (info_6.kind == KIND_READ && info_6.target == TARGET_GAIN) begin
        info_7.word <= gain_word[0];
      end
      present_7 <= present_6;
      amplitude_7 <= amplitude_6;
      depth_7 <= depth_6;
      for (int port = 0; port < 2; port++) begin
        place_7[port] <= pixel_place(pixel_6[port]);
        gain_7[port] <= gain_word[port][15:0];
        gain_triple_7[port] <= {2'b00, gain_word[port][15:0]} + {1'b0, gain_word[port][15:0], 1'b0};
        offset_7[port] <= gain_word[port][31:16];
      end
    end
  end

  // Reduce the radix-4 rows and the offset row to two
  logic [1:0][8:0][ENERGY_SUM-1:0] energy_row;
  logic [1:0][ENERGY_SUM-1:0] energy_save;
  logic [1:0][ENERGY_SUM-1:0] energy_carry;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [15:0] multiplier;
      logic [ENERGY_SUM-1:0] multiple;
      logic [ENERGY_SUM-1:0] sum_a;
      logic [ENERGY_SUM-1:0] carry_a;
      logic [ENERGY_SUM-1:0] sum_b;
      logic [ENERGY_SUM-1:0] carry_b;
      logic [ENERGY_SUM-1:0] sum_c;
      logic [ENERGY_SUM-1:0] carry_c;
      logic [ENERGY_SUM-1:0] sum_d;
      logic [ENERGY_SUM-1:0] carry_d;
      logic [ENERGY_SUM-1:0] sum_e;
      logic [ENERGY_SUM-1:0] carry_e;
      logic [ENERGY_SUM-1:0] sum_f;
      logic [ENERGY_SUM-1:0] carry_f;
      multiplier = {1'b0, amplitude_7[port]};
      for (int digit = 0; digit < 8; digit++) begin
        case (multiplier[2*digit+:2])
          2'd0: multiple = '0;
          2'd1: multiple = ENERGY_SUM'(gain_7[port]);
          2'd2: multiple = ENERGY_SUM'({gain_7[port], 1'b0});
          default: multiple = ENERGY_SUM'(gain_triple_7[port]);
        endcase
        energy_row[port][digit] = multiple << (2 * digit);
      end

      // Offset enters in keV units, above the 14 fraction bits of the product
      energy_row[port][8] = ENERGY_SUM'({{4{offset_7[port][15]}}, offset_7[port], 14'd0});

      sum_a = energy_sum3(energy_row[port][0], energy_row[port][1], energy_row[port][2]);
      carry_a = energy_carry3(energy_row[port][0], energy_row[port][1], energy_row[port][2]);
      sum_b = energy_sum3(energy_row[port][3], energy_row[port][4], energy_row[port][5]);
      carry_b = energy_carry3(energy_row[port][3], energy_row[port][4], energy_row[port][5]);
      sum_c = energy_sum3(energy_row[port][6], energy_row[port][7], energy_row[port][8]);
      carry_c = energy_carry3(energy_row[port][6], energy_row[port][7], energy_row[port][8]);
      sum_d = energy_sum3(sum_a, carry_a, sum_b);
      carry_d = energy_carry3(sum_a, carry_a, sum_b);
      sum_e = energy_sum3(carry_b, sum_c, carry_c);
      carry_e = energy_carry3(carry_b, sum_c, carry_c);
      sum_f = energy_sum3(sum_d, carry_d, sum_e);
      carry_f = energy_carry3(sum_d, carry_d, sum_e);
      energy_save[port] = energy_sum3(sum_f, carry_f, carry_e);
      energy_carry[port] = energy_carry3(sum_f, carry_f, carry_e);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      valid_8 <= 1'b0;
      info_8 <= '0;
      present_8 <= '0;
      place_8 <= '0;
      depth_8 <= '0;
      energy_save_8 <= '0;
      energy_carry_8 <= '0;
    end else begin
      valid_8 <= valid_7;
      info_8 <= info_7;
      present_8 <= present_7;
      place_8 <= place_7;
      depth_8 <= depth_7;
      energy_save_8 <= energy_save;
      energy_carry_8 <= energy_carry;
    end
  end

  // Add the two rows, drop the fraction and clamp
  logic [1:0][ENERGY_SUM-1:0] energy_total;
  logic [1:0][12:0] energy_value;
  logic [1:0][31:0] interaction_word;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      energy_total[port] = energy_save_8[port] + energy_carry_8[port];
      if (energy_total[port][ENERGY_SUM-1]) begin
        energy_value[port] = 13'd0;
      end else if (energy_total[port][ENERGY_SUM-2:27] != '0) begin
        energy_value[port] = 13'd8191;
      end else begin
        energy_value[port] = energy_total[port][26:14];
      end
      interaction_word[port] = '0;
      if (present_8[port]) begin
        interaction_word[port] = {3'b001, energy_value[port], depth_8[port], place_8[port]};
      end
    end
  end

  // Assemble the staging word
  // The second slot of a large event completes the word one cycle later, while the valid bit is still low.
  logic table_write_8;

  assign table_write_8 = info_8.kind == KIND_WRITE && info_8.target != TARGET_REGISTER;

  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      staged_valid <= 1'b0;
      staged <= '0;
    end else begin
      staged_valid <= valid_8 && (info_8.second || (!info_8.more && !table_write_8));
      if (valid_8 && info_8.second) begin
        staged[127:96] <= interaction_word[0];
        staged[159:128] <= interaction_word[1];
      end else if (valid_8) begin
        staged[31:0] <= info_8.word;
        staged[63:32] <= {info_8.kind, interaction_word[0][29:0]};
        if (info_8.kind == KIND_EVENT) begin
          staged[95:64] <= interaction_word[1];
        end else begin
          staged[95:64] <= {16'd0, info_8.target, info_8.address};
        end
        staged[159:96] <= '0;
      end
    end
  end

  // The parser leaves a free cycle behind every large event
  always_ff @(posedge gated_clk) begin
    if (srst_n && pair_pending) begin
      assert (!split_valid);
    end
  end

endmodule
