// Event staging FIFO and dispatch
module eru_staging
  import eru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic srst_n,
  input  logic scan_en,
  input  logic staged_valid,
  input  staged_entry_t staged,
  output logic staging_room,
  output logic kin_valid,
  input  logic kin_ready,
  output staged_entry_t kin_entry,
  output logic lane_valid,
  input  logic lane_ready,
  output lane_entry_t lane_entry,
  output logic reg_write_valid,
  output logic [11:0] reg_write_address,
  output logic [31:0] reg_write_data,
  output logic [11:0] reg_read_address,
  input  logic [31:0] reg_read_data,
  input  logic [7:0] weight_second,
  input  logic [7:0] weight_third
);

  localparam int WORDS = 5;
  localparam int ENTRIES = 256;
  localparam int ROOM = 16;
  localparam int QUEUE = 4;

  logic gated_clk;
  logic clock_enable;

  // Pointers, with a wrap bit
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] stored;
  logic [8:0] unread;
  logic [8:0] stored_next;
  logic write_now;

  // Macro port registers
  logic write_blocked;
  logic [7:0] write_row;
  logic read_issued;
  logic [7:0] read_row;

  // Read in the macro, and the captured head entry
  logic [8:0] read_issued_pointer;
  logic read_busy;
  logic [8:0] read_busy_pointer;
  logic head_valid;
  staged_entry_t head;
  logic [WORDS-1:0][31:0] read_data;
  logic [WORDS-1:0][31:0] unused_read_data;

  // Lane queue
  lane_entry_t [QUEUE-1:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;

  // Head decode
  logic [1:0] head_kind;
  logic head_pair;
  logic head_write;
  logic head_kinematic;
  logic head_lane;
  logic head_leaving;
  logic queue_push;
  logic queue_pop;
  logic land_accept;
  logic land_discard;
  logic issue;

  // Unit clock gate
  assign clock_enable = !srst_n || staged_valid || stored != 9'd0 || read_issued || read_busy || head_valid || queue_count != 3'd0;

  eru_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Classify the head entry
  assign head_kind = head[63:62];
  assign head_pair = !head[125];
  assign head_write = head_kind == KIND_WRITE;
  assign head_kinematic = head_kind == KIND_EVENT && head_pair;
  assign head_lane = !head_write && !head_kinematic;
  assign head_leaving = head_valid && (head_write || (head_kinematic && kin_ready) || (head_lane && queue_count != 3'(QUEUE)));

  // Drop data that lands on a stuck head and read it again
  // The rewind costs repeated reads after a stall but saves a skid buffer of two entries.
  assign land_accept = !head_valid || head_leaving;
  assign land_discard = read_busy && !land_accept;

  // Keep a row counted until its entry leaves the head
  // A write can then never meet a read of the same row.
  assign write_now = staged_valid && !write_blocked;
  assign unread = write_pointer - read_pointer;
  assign issue = srst_n && !land_discard && land_accept && (unread != 9'd0 || write_now);
  assign staging_room = stored <= 9'(ENTRIES - ROOM);

  always_comb begin
    stored_next = stored;
    if (write_now && !head_leaving) begin
      stored_next = stored + 9'd1;
    end else if (head_leaving && !write_now) begin
      stored_next = stored - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (land_discard) begin
        read_pointer <= read_busy_pointer;
      end else if (issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored <= stored_next;
    end
  end

  // Register the macro port controls
  always_ff @(posedge gated_clk) begin
    if (!srst_n) begin
      write_blocked <= 1'b0;
      write_row <= '0;
      read_issued <= 1'b0;
      read_row <= '0;
    end else begin
      write_blocked <= stored_next == 9'(ENTRIES);
      write_row <= write_now ? write_pointer[7:0] + 8'd1 : write_pointer[7:0];
      read_issued <= issue;
      read_row <= read_pointer[7:0];
    end
  end

  // Track the read in the macro
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_pointer <= '0;
      read_busy <= 1'b0;
      read_busy_pointer <= '0;
    end else begin
      read_issued_pointer <= read_pointer;
      read_busy <= read_issued && !land_discard;
      read_busy_pointer <= read_issued_pointer;
    end
  end

  // Write on port 0 and read on port 1
  eru_sram_256x32 u_stage_0 (
    .clk(gated_clk),
    .select0_n(!write_now),
    .write_enable0_n(1'b0),
    .address0(write_row),
    .write_data0(staged[31:0]),
    .read_data0(unused_read_data[0]),
    .select1_n(!read_issued),
    .address1(read_row),
    .read_data1(read_data[0])
  );

  eru_sram_256x32 u_stage_1 (
    .clk(gated_clk),
    .select0_n(!write_now),
    .write_enable0_n(1'b0),
    .address0(write_row),
    .write_data0(staged[63:32]),
    .read_data0(unused_read_data[1]),
    .select1_n(!read_issued),
    .address1(read_row),
    .read_data1(read_data[1])
  );

  eru_sram_256x32 u_stage_2 (
    .clk(gated_clk),
    .select0_n(!write_now),
    .write_enable0_n(1'b0),
    .address0(write_row),
    .write_data0(staged[95:64]),
    .read_data0(unused_read_data[2]),
    .select1_n(!read_issued),
    .address1(read_row),
    .read_data1(read_data[2])
  );

  eru_sram_256x32 u_stage_3 (
    .clk(gated_clk),
    .select0_n(!write_now),
    .write_enable0_n(1'b0),
    .address0(write_row),
    .write_data0(staged[127:96]),
    .read_data0(unused_read_data[3]),
    .select1_n(!read_issued),
    .address1(read_row),
    .read_data1(read_data[3])
  );

  eru_sram_256x32 u_stage_4 (
    .clk(gated_clk),
    .select0_n(!write_now),
    .write_enable0_n(1'b0),
    .address0(write_row),
    .write_data0(staged[159:128]),
    .read_data0(unused_read_data[4]),
    .select1_n(!read_issued),
    .address1(read_row),
    .read_data1(read_data[4])
  );

  // Capture the read in the channel
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (read_busy && land_accept) || (head_valid && !head_leaving);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_busy && land_accept) begin
      head <= read_data;
    end
  end

  // Two-interaction events go straight to the kinematic test
  assign kin_valid = head_valid && head_kinematic;
  assign kin_entry = head;

  // Register writes end here
  assign reg_write_valid = head_valid && head_write && head[79:76] == TARGET_REGISTER;
  assign reg_write_address = head[75:64];
  assign reg_write_data = head[31:0];

  // Weight readbacks take their data as they leave
  logic weight_read;
  lane_entry_t queue_entry;

  assign reg_read_address = head[75:64];
  assign weight_read = head_kind == KIND_READ && head[79:76] == TARGET_REGISTER && (head[75:64] == REG_WEIGHT_SECOND || head[75:64] == REG_WEIGHT_THIRD);

  always_comb begin
    queue_entry.weight_third = weight_third;
    queue_entry.weight_second = weight_second;
    queue_entry.entry = head;
    if (weight_read) begin
      queue_entry.entry[31:0] = reg_read_data;
    end
  end

  // Lane queue
  assign queue_push = head_valid && head_lane && queue_count != 3'(QUEUE);
  assign queue_pop = lane_valid && lane_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_entry;
    end
  end

  assign lane_valid = queue_count != 3'd0;
  assign lane_entry = queue[queue_read];

  // Flow control upstream keeps the FIFO from overflowing
  always_ff @(posedge clk) begin
    if (rst_n && srst_n && staged_valid) begin
      assert (!write_blocked);
    end
  end

endmodule
