// ERU clock gates in scan capture and shift
`timescale 1ns / 1ps

package eru_capture_pkg;

  // Window that the gate checks judge, changed only on a falling core_clk edge
  typedef enum int {
    WINDOW_NONE,
    WINDOW_CAPTURE,
    WINDOW_SHIFT
  } window_t;

  window_t window = WINDOW_NONE;

  // Edges of one gate by window and GATE value, with the rising edges of its GCLK
  typedef struct {
    int capture_closed;
    int capture_closed_rises;
    int capture_open;
    int capture_open_rises;
    int shift_closed;
    int shift_open;
    int shift_rises;
    int unknown;
  } gate_count_t;

  gate_count_t gate_counts[string];
  bit formatter_gate[string];
  int gate_errors = 0;

  // Path of a gate below the design's top, without the check's own instance
  function automatic string gate_path(string path);
    int start;
    int stop;
    start = 0;
    stop = path.len() - 1;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    for (int i = path.len() - 1; i > start; i--)
      if (path[i] == ".") begin
        stop = i - 1;
        break;
      end
    return path.substr(start, stop);
  endfunction

  // Count a failed edge, and print it if asked
  function automatic void gate_fail(bit show, string message);
    gate_errors++;
    if (show) $display("ERROR %s", message);
  endfunction

endpackage

// Unit clock gate: GCLK follows GATE in capture and every CLK edge in shift
module eru_capture_gate_check (
  input wire clock,
  input wire enable,
  input wire gated_clock
);
  import eru_capture_pkg::*;

  string name;
  gate_count_t count;
  window_t edge_window = WINDOW_NONE;
  logic edge_enable = 1'b0;
  bit sampled = 0;
  bit rose = 0;

  initial begin
    name = gate_path($sformatf("%m"));
    count = '{default: 0};
    gate_counts[name] = count;
    formatter_gate[name] = 0;
    for (int i = 0; i + 11 <= name.len(); i++) if (name.substr(i, i + 10) == "u_formatter") formatter_gate[name] = 1;
  end

  // Sample the window and GATE as the latch closes
  always @(posedge clock) begin
    edge_window = window;
    edge_enable = enable;
    sampled = 1;
  end

  always @(posedge gated_clock) rose = 1;

  // Judge each edge on the falling edge after it, clear of the edge itself
  always @(negedge clock) begin
    if (sampled && edge_window != WINDOW_NONE) judge();
    sampled = 0;
    rose = 0;
  end

  // Print the first miss of each kind, and count every one
  task automatic judge();
    if (edge_enable !== 1'b0 && edge_enable !== 1'b1) begin
      count.unknown++;
      gate_fail(count.unknown == 1, $sformatf("at %0.1f ns: %s GATE is unknown", $realtime, name));
    end else if (edge_window == WINDOW_CAPTURE && edge_enable == 1'b0) begin
      count.capture_closed++;
      if (rose) begin
        count.capture_closed_rises++;
        gate_fail(count.capture_closed_rises == 1,
                  $sformatf("at %0.1f ns: %s GCLK rose in capture with GATE 0", $realtime, name));
      end
    end else if (edge_window == WINDOW_CAPTURE) begin
      count.capture_open++;
      if (rose) count.capture_open_rises++;
      else
        gate_fail(count.capture_open - count.capture_open_rises == 1,
                  $sformatf("at %0.1f ns: %s GCLK did not rise in capture with GATE 1", $realtime, name));
    end else begin
      if (edge_enable) count.shift_open++;
      else count.shift_closed++;
      if (rose) count.shift_rises++;
      else
        gate_fail(count.shift_closed + count.shift_open - count.shift_rises == 1,
                  $sformatf("at %0.1f ns: %s GCLK did not rise in shift with GATE %b", $realtime, name,
                            edge_enable));
    end
    gate_counts[name] = count;
  endtask

endmodule

// Bind by cell type, so the checks find every unit clock gate
bind sky130_fd_sc_hd__sdlclkp_4 eru_capture_gate_check capture_check (
  .clock(CLK), .enable(GATE), .gated_clock(GCLK)
);

module eru_capture_tb;
  import eru_capture_pkg::*;

  // Both clocks at the shift mode's 50 ns, fe_clk apart from core_clk
  localparam realtime HALF_PERIOD_NS = 25.0;
  localparam realtime FE_OFFSET_NS = 20.0;

  // Edges in each window, into a core reset before one, and after a release before the ERU counts as idle
  localparam int WINDOW_EDGES = 50;
  localparam int RESET_EDGES = 10;
  localparam int IDLE_EDGES = 40;

  // Ports
  logic core_clk = 0, fe_clk = 0;
  logic core_rst_n = 1, fe_rst_n = 1;
  logic scan_en = 0;
  logic in_ready, out_valid;
  logic [63:0] out_data;
  logic [15:0] scan_out;

  eru dut (
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'h0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  int expected_gates = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  task automatic wait_edges(int edges);
    repeat (edges) @(negedge core_clk);
  endtask

  // Open a window on a falling edge and close it WINDOW_EDGES rising edges later
  task automatic run_window(window_t kind, string title);
    $display("eru_capture_tb: %s, scan_en %b, core_rst_n %b, %0d core_clk edges", title, scan_en, core_rst_n,
             WINDOW_EDGES);
    window = kind;
    wait_edges(WINDOW_EDGES);
    window = WINDOW_NONE;
  endtask

  // Judge every gate on its counts, then the number of gates found
  task automatic report();
    foreach (gate_counts[name]) begin
      gate_count_t count;
      bit pass;
      count = gate_counts[name];
      pass = count.unknown == 0 && count.capture_closed >= WINDOW_EDGES && count.capture_closed_rises == 0 &&
             count.capture_open_rises == count.capture_open && count.shift_closed >= WINDOW_EDGES &&
             count.shift_rises == count.shift_closed + count.shift_open;
      if (!formatter_gate[name]) pass &= count.capture_open >= WINDOW_EDGES && count.shift_open >= WINDOW_EDGES;
      $display("eru_capture_tb: %s: capture GATE 0 %0d edges %0d rises, GATE 1 %0d edges %0d rises; shift GATE 0 %0d edges, GATE 1 %0d edges, %0d rises: %s",
               name, count.capture_closed, count.capture_closed_rises, count.capture_open, count.capture_open_rises,
               count.shift_closed, count.shift_open, count.shift_rises, pass ? "pass" : "FAIL");
      if (!pass) errors++;
    end
    $display("eru_capture_tb: %0d unit clock gates checked, %0d expected", gate_counts.size(), expected_gates);
    if (gate_counts.size() != expected_gates)
      fail($sformatf("found %0d unit clock gates, not %0d", gate_counts.size(), expected_gates));
    if (gate_errors > 0) fail($sformatf("%0d gate edges failed", gate_errors));
  endtask

  // Clocks
  initial begin
    #(HALF_PERIOD_NS);
    forever #(HALF_PERIOD_NS) core_clk = ~core_clk;
  end

  initial begin
    #(HALF_PERIOD_NS + FE_OFFSET_NS);
    forever #(HALF_PERIOD_NS) fe_clk = ~fe_clk;
  end

  initial begin
    if (!$value$plusargs("gates=%d", expected_gates) || expected_gates < 1) begin
      $display("eru_capture_tb: ERROR: no +gates count");
      $display("FAIL");
      $fatal(1, "eru_capture_tb: no +gates count");
    end
    $display("eru_capture_tb: test_mode 1, both clocks at %0.1f ns", 2.0 * HALF_PERIOD_NS);

    // Assert both resets with an edge, so that four-state simulators reset the flops before the first clock
    #0.1;
    core_rst_n = 0;
    fe_rst_n = 0;

    // Capture in a core reset, where every gate but the formatter's is enabled
    wait_edges(RESET_EDGES);
    run_window(WINDOW_CAPTURE, "capture in a core reset");

    // Capture with the ERU idle, where every enable is low
    core_rst_n = 1;
    fe_rst_n = 1;
    wait_edges(IDLE_EDGES);
    run_window(WINDOW_CAPTURE, "capture with the ERU idle");

    // Shift with the enables low, then high
    scan_en = 1;
    run_window(WINDOW_SHIFT, "shift with the ERU idle");
    core_rst_n = 0;
    wait_edges(RESET_EDGES);
    run_window(WINDOW_SHIFT, "shift in a core reset");
    core_rst_n = 1;
    scan_en = 0;
    wait_edges(2);

    report();
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("eru_capture_tb: %0d errors", errors);
      $display("FAIL");
      $fatal(1, "eru_capture_tb: %0d errors", errors);
    end
  end

  // Watchdog
  initial begin
    #(100_000);
    $display("eru_capture_tb: ERROR: watchdog after 100 us");
    $display("FAIL");
    $fatal(1, "eru_capture_tb: watchdog");
  end

endmodule
