// ERU bench source and record checks
package eru_bench_pkg;
  import eru_ref_pkg::*;
  import eru_stimulus_pkg::*;

  // Bench state that the clock gate and staging write checks of tests/gates read, and their results.
  // The sign-off bench may not reach inside the design, so only the runs of tests/gates bind those checks.
  bit idle_expected = 0;
  int reset_edges = 0;
  int probe_errors = 0;
  int gate_probes = 0;
  longint gate_checks = 0;
  longint staging_writes[string];

  // Count a failed design check and print the first few
  function automatic void probe_fail(string message);
    probe_errors++;
    if (probe_errors <= 20) $display("ERROR %s", message);
  endfunction

  // Beats of the record that starts with this header
  function automatic int record_length(logic [63:0] header);
    return header[63:60] == 4'h1 ? 3 : 1;
  endfunction

  // Compare a cone record in every beat and a response in its header, whose data each bench judges itself
  function automatic bit record_matches(result_t expected, beat_queue_t record);
    if (expected.response != (record[0][63:60] == 4'h2)) return 0;
    if (expected.response) return record[0][63:32] == expected.beat[0][63:32];
    for (int i = 0; i < 3; i++) if (record[i] !== expected.beat[i]) return 0;
    return 1;
  endfunction

  function automatic string record_text(beat_queue_t record);
    string text;
    text = "";
    foreach (record[i]) text = {text, $sformatf(" %h", record[i])};
    return text;
  endfunction

  // End the run with the verdict as its last line
  task automatic finish_bench(string bench, int errors, string pass_line = "BENCH PASS",
                              string fail_line = "BENCH FAIL");
    if (errors == 0) begin
      $display(pass_line);
      $finish;
    end else begin
      $display("%s: %0d errors", bench, errors);
      $display(fail_line);
      $fatal(1, "%s: %0d errors", bench, errors);
    end
  endtask

  // Packets in send order for the in_* port
  class eru_source;
    logic [63:0] beats[$];
    int lengths[$];
    int gaps[$];
    int sent = 0;
    int packets_done = 0;
    int gap = 0;

    // Queue a packet, with idle fe_clk cycles ahead of it when it follows another
    function void add(beat_queue_t beat, int packet_gap = 0);
      foreach (beat[i]) beats.push_back(beat[i]);
      lengths.push_back(beat.size());
      gaps.push_back(packet_gap);
    endfunction

    // Index that the next packet added will have
    function int next_index();
      return packets_done + lengths.size();
    endfunction

    // Take the beat that in_* showed, and tell whether it ended its packet
    function bit take();
      void'(beats.pop_front());
      sent++;
      if (sent < lengths[0]) return 0;
      void'(lengths.pop_front());
      void'(gaps.pop_front());
      packets_done++;
      sent = 0;
      if (gaps.size() > 0 && gaps[0] > gap) gap = gaps[0];
      return 1;
    endfunction

    // Drop the rest of a packet that a reset cut, since the sender restarts at a header
    function void restart();
      if (sent > 0) begin
        repeat (lengths[0] - sent) void'(beats.pop_front());
        void'(lengths.pop_front());
        void'(gaps.pop_front());
        packets_done++;
        sent = 0;
      end
      gap = 0;
    endfunction

    // Hold a beat until it is taken, then show the next one unless a gap is due
    function bit next_valid(bit valid, bit ready);
      if (valid && !ready) return 1;
      if (gap > 0) begin
        gap--;
        return 0;
      end
      return beats.size() > 0;
    endfunction

  endclass

endpackage
