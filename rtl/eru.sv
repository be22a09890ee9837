// Event reconstruction unit
module eru
  import eru_pkg::*;
  import eru_score_pkg::*;
(
  input  logic fe_clk,
  input  logic fe_rst_n,
  input  logic core_clk,
  // The table path reset samples core_rst_n as data beside the asynchronous synchroniser
  /* verilator lint_off SYNCASYNCNET */
  input  logic core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_rst_sync_n;
  logic core_srst_n;
  logic fe_rst_sync_n;
  logic ingress_rst_n;
  logic staging_rst_n;
  logic regs_rst_n;
  logic precompute_rst_n;
  logic scorer_rst_n;
  logic formatter_rst_n;
  logic ingress_srst_n;
  logic splitter_srst_n;
  logic corrector_srst_n;
  logic staging_srst_n;

  logic entry_valid;
  parsed_entry_t entry;
  logic split_valid;
  split_entry_t split;
  logic staged_valid;
  staged_entry_t staged;
  logic staging_room;

  logic kin_valid;
  logic kin_ready;
  staged_entry_t kin_entry;
  logic lane_valid;
  logic lane_ready;
  lane_entry_t lane_entry;

  logic reg_write_valid;
  logic [11:0] reg_write_address;
  logic [31:0] reg_write_data;
  logic [11:0] reg_read_address;
  logic [31:0] reg_read_data;
  logic [7:0] weight_second;
  logic [7:0] weight_third;

  logic pre_valid;
  logic pre_ready;
  pair_entry_t pre_entry;

  logic kin_record_valid;
  logic kin_record_ready;
  record_t kin_record;
  logic lane_record_valid;
  logic lane_record_ready;
  record_t lane_record;
  logic [31:0] kinematic_drops;

  // Synchronise resets
  eru_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  eru_sync_reset u_core_sync_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .srst_n(core_srst_n)
  );

  eru_reset_sync u_fe_reset_sync (
    .clk(fe_clk),
    .rst_n(fe_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(fe_rst_sync_n)
  );

  // Give each unit its own reset stage
  eru_reset_stage u_ingress_reset (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .rst_local_n(ingress_rst_n)
  );

  eru_reset_stage u_staging_reset (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .rst_local_n(staging_rst_n)
  );

  eru_reset_stage u_regs_reset (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .rst_local_n(regs_rst_n)
  );

  eru_reset_stage u_precompute_reset (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .rst_local_n(precompute_rst_n)
  );

  eru_reset_stage u_scorer_reset (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .rst_local_n(scorer_rst_n)
  );

  eru_reset_stage u_formatter_reset (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .rst_local_n(formatter_rst_n)
  );

  eru_sync_reset_stage u_ingress_srst (
    .clk(core_clk),
    .srst_n(core_srst_n),
    .srst_local_n(ingress_srst_n)
  );

  eru_sync_reset_stage u_splitter_srst (
    .clk(core_clk),
    .srst_n(core_srst_n),
    .srst_local_n(splitter_srst_n)
  );

  eru_sync_reset_stage u_corrector_srst (
    .clk(core_clk),
    .srst_n(core_srst_n),
    .srst_local_n(corrector_srst_n)
  );

  eru_sync_reset_stage u_staging_srst (
    .clk(core_clk),
    .srst_n(core_srst_n),
    .srst_local_n(staging_srst_n)
  );

  // Build entries from packets
  eru_ingress u_ingress (
    .fe_clk(fe_clk),
    .fe_rst_sync_n(fe_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_sync_n(ingress_rst_n),
    .core_srst_n(ingress_srst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .staging_room(staging_room),
    .entry_valid(entry_valid),
    .entry(entry)
  );

  eru_splitter u_splitter (
    .clk(core_clk),
    .srst_n(splitter_srst_n),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry(entry),
    .split_valid(split_valid),
    .split(split)
  );

  eru_corrector u_corrector (
    .clk(core_clk),
    .srst_n(corrector_srst_n),
    .scan_en(scan_en),
    .split_valid(split_valid),
    .split(split),
    .staged_valid(staged_valid),
    .staged(staged)
  );

  // Stage entries and hold the weights
  eru_staging u_staging (
    .clk(core_clk),
    .rst_n(staging_rst_n),
    .srst_n(staging_srst_n),
    .scan_en(scan_en),
    .staged_valid(staged_valid),
    .staged(staged),
    .staging_room(staging_room),
    .kin_valid(kin_valid),
    .kin_ready(kin_ready),
    .kin_entry(kin_entry),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_entry(lane_entry),
    .reg_write_valid(reg_write_valid),
    .reg_write_address(reg_write_address),
    .reg_write_data(reg_write_data),
    .reg_read_address(reg_read_address),
    .reg_read_data(reg_read_data),
    .weight_second(weight_second),
    .weight_third(weight_third)
  );

  eru_regs u_regs (
    .clk(core_clk),
    .rst_n(regs_rst_n),
    .reg_write_valid(reg_write_valid),
    .reg_write_address(reg_write_address),
    .reg_write_data(reg_write_data),
    .reg_read_address(reg_read_address),
    .reg_read_data(reg_read_data),
    .weight_second(weight_second),
    .weight_third(weight_third)
  );

  // Score orderings
  eru_precompute u_precompute (
    .clk(core_clk),
    .rst_n(precompute_rst_n),
    .scan_en(scan_en),
    .in_valid(lane_valid),
    .in_ready(lane_ready),
    .in_entry(lane_entry),
    .out_valid(pre_valid),
    .out_ready(pre_ready),
    .out_entry(pre_entry)
  );

  eru_scorer u_scorer (
    .clk(core_clk),
    .rst_n(scorer_rst_n),
    .scan_en(scan_en),
    .pre_valid(pre_valid),
    .pre_ready(pre_ready),
    .pre_entry(pre_entry),
    .kin_valid(kin_valid),
    .kin_ready(kin_ready),
    .kin_entry(kin_entry),
    .kin_record_valid(kin_record_valid),
    .kin_record_ready(kin_record_ready),
    .kin_record(kin_record),
    .lane_record_valid(lane_record_valid),
    .lane_record_ready(lane_record_ready),
    .lane_record(lane_record),
    .kinematic_drops(kinematic_drops)
  );

  // Send records
  eru_formatter u_formatter (
    .clk(core_clk),
    .rst_n(formatter_rst_n),
    .scan_en(scan_en),
    .kin_record_valid(kin_record_valid),
    .kin_record_ready(kin_record_ready),
    .kin_record(kin_record),
    .lane_record_valid(lane_record_valid),
    .lane_record_ready(lane_record_ready),
    .lane_record(lane_record),
    .kinematic_drops(kinematic_drops),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  // Tie off scan, whose chains are stitched after the floorplan
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
