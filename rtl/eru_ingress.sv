// Ingress
module eru_ingress
  import eru_pkg::*;
(
  input  logic fe_clk,
  input  logic fe_rst_sync_n,
  input  logic core_clk,
  input  logic core_rst_sync_n,
  input  logic core_srst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic staging_room,
  output logic entry_valid,
  output parsed_entry_t entry
);

  logic keep;
  logic write_flush;
  logic read_valid;
  logic read_ready;
  logic [63:0] read_data;
  logic read_flush;

  // Frame packets on the fe side
  eru_framing u_framing (
    .clk(fe_clk),
    .rst_n(fe_rst_sync_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .packet_type(in_data[63:60]),
    .hit_count(in_data[35:32]),
    .flush(write_flush),
    .keep(keep)
  );

  // Cross to core_clk
  eru_async_fifo u_fifo (
    .write_clk(fe_clk),
    .write_rst_n(fe_rst_sync_n),
    .write_valid(in_valid && keep),
    .write_ready(in_ready),
    .write_data(in_data),
    .write_flush(write_flush),
    .read_clk(core_clk),
    .read_rst_n(core_rst_sync_n),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_flush(read_flush)
  );

  // Parse packets
  eru_parser u_parser (
    .clk(core_clk),
    .srst_n(core_srst_n),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .flush(read_flush),
    .staging_room(staging_room),
    .entry_valid(entry_valid),
    .entry(entry)
  );

endmodule
