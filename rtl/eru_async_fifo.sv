// Ingress asynchronous FIFO
module eru_async_fifo (
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic write_valid,
  output logic write_ready,
  input  logic [63:0] write_data,
  output logic write_flush,
  input  logic read_clk,
  input  logic read_rst_n,
  output logic read_valid,
  input  logic read_ready,
  output logic [63:0] read_data,
  output logic read_flush
);

  localparam int POINTER_STAGES = 3;
  localparam int FLUSH_STAGES = 2;

  logic [63:0] memory [16];

  logic write_open;
  logic read_open;
  logic write_open_read;
  logic read_open_write;

  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] write_pointer_next;
  logic [4:0] read_gray_write;
  logic [4:0] read_pointer_write;
  logic write_fire;
  logic write_full_next;

  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] read_pointer_next;
  logic [4:0] write_gray_read;
  logic read_fire;

  // Cross the open flags one stage shorter than the pointers, so that a flush
  // reaches a side before the pointer jump of the other side's reset does
  eru_sync #(.STAGES(FLUSH_STAGES)) u_write_open_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_open),
    .q(write_open_read)
  );

  eru_sync #(.STAGES(FLUSH_STAGES)) u_read_open_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_open),
    .q(read_open_write)
  );

  // Cross the Gray pointers
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    eru_sync #(.STAGES(POINTER_STAGES)) u_write_gray_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_read[bit_index])
    );

    eru_sync #(.STAGES(POINTER_STAGES)) u_read_gray_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_write[bit_index])
    );
  end

  // Accept beats on the fe side
  assign write_flush = !read_open_write;
  assign write_fire = write_valid && write_ready && !write_flush;
  assign write_pointer_next = write_pointer + {4'd0, write_fire};

  // Convert the read pointer back to binary
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      read_pointer_write[index] = ^(read_gray_write >> index);
    end
  end

  assign write_full_next = (write_pointer_next ^ read_pointer_write) == 5'b10000;

  // Hold the pointer at zero while the core side is in reset or flushing.
  // A beat accepted in the first cycle of a flush is not written, and the framing discards the rest of its packet.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_open <= 1'b1;
      if (write_flush) begin
        write_pointer <= '0;
        write_gray <= '0;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      write_ready <= !write_flush && !write_full_next;
    end
  end

  // Store the words
  always_ff @(posedge write_clk) begin
    if (write_fire) begin
      memory[write_pointer[3:0]] <= write_data;
    end
  end

  // Hand out words on the core side
  assign read_flush = !write_open_read;
  assign read_valid = !read_flush && (read_gray != write_gray_read);
  assign read_data = memory[read_pointer[3:0]];
  assign read_fire = read_valid && read_ready;
  assign read_pointer_next = read_pointer + 5'd1;

  // Report the read side open only after it has seen the write side open, so that
  // in_ready stays low until both sides have left reset and flush
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_open <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_open <= write_open_read;
      if (read_flush) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (read_fire) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

endmodule
