// ERU clock gate and staging write checks
`timescale 1ns / 1ps

// Unit clock gate: closed while the ERU is idle, open during a core reset but for the formatter's
module eru_gate_check (
  input wire clock,
  input wire enable,
  input wire test_enable
);
  import eru_bench_pkg::*;

  // The table path's synchronous reset reaches the splitter and corrector gates on the fifth core edge
  localparam int RESET_EDGES = 6;

  string name;
  bit formatter = 0;

  initial begin
    name = $sformatf("%m");
    for (int i = 0; i + 11 <= name.len(); i++) if (name.substr(i, i + 10) == "u_formatter") formatter = 1;
    gate_probes++;
  end

  // Print the first miss of each kind, and count every one
  int idle_misses = 0;
  int reset_misses = 0;

  always @(posedge clock) begin
    if (test_enable === 1'b0 && idle_expected) begin
      gate_checks++;
      if (enable !== 1'b0) begin
        idle_misses++;
        if (idle_misses == 1) probe_fail($sformatf("at %0.1f ns: %s is enabled with the ERU idle", $realtime, name));
        else probe_errors++;
      end
    end
    if (test_enable === 1'b0 && reset_edges >= RESET_EDGES && !formatter) begin
      gate_checks++;
      if (enable !== 1'b1) begin
        reset_misses++;
        if (reset_misses == 1)
          probe_fail($sformatf("at %0.1f ns: %s is not enabled %0d edges into a core reset", $realtime, name,
                               reset_edges));
        else probe_errors++;
      end
    end
  end

endmodule

// Port 0 of a staging macro: selected only to write, one row after another
module eru_staging_write_check (
  input wire clock,
  input wire select_n,
  input wire write_n,
  input wire [7:0] row
);
  import eru_bench_pkg::*;

  string name;
  bit staging = 0;
  bit have_row = 0;
  logic [7:0] last_row = 0;

  // Take only the five staging macros, not the depth table of the same size
  initial begin
    name = $sformatf("%m");
    for (int i = 0; i + 9 <= name.len(); i++) if (name.substr(i, i + 8) == "u_staging") staging = 1;
    if (staging) staging_writes[name] = 0;
  end

  always @(posedge clock) begin
    if (staging) begin
      // A core reset restarts the rows
      if (reset_edges > 0) have_row = 0;
      if (select_n === 1'b0) begin
        if (write_n !== 1'b0) begin
          probe_fail($sformatf("at %0.1f ns: %s port 0 is selected without a write", $realtime, name));
        end else begin
          if (have_row && row !== last_row + 8'd1)
            probe_fail($sformatf("at %0.1f ns: %s wrote row %0d after row %0d", $realtime, name, row, last_row));
          staging_writes[name]++;
          last_row = row;
          have_row = 1;
        end
      end else if (select_n !== 1'b1) begin
        probe_fail($sformatf("at %0.1f ns: %s port 0 select is unknown", $realtime, name));
      end
    end
  end

endmodule

// Bind by cell type, so the checks find the gates and macros in the RTL and in a flattened copy of it
bind sky130_fd_sc_hd__sdlclkp_4 eru_gate_check gate_check (.clock(CLK), .enable(GATE), .test_enable(SCE));
bind sky130_sram_1kbyte_1rw1r_32x256_8 eru_staging_write_check staging_write_check (
  .clock(clk0), .select_n(csb0), .write_n(web0), .row(addr0)
);
