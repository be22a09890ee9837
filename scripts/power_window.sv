// Activity window for power

module power_window;
  string trace_file;
  longint from_ns;
  longint to_ns;

  // Trace the design under test from +power_from_ns to +power_to_ns, then stop the run
  initial begin
    if ($value$plusargs("power_trace=%s", trace_file) && $value$plusargs("power_from_ns=%d", from_ns)) begin
      if (!$value$plusargs("power_to_ns=%d", to_ns)) to_ns = -1;
      $display("power_window: tracing %s from %0d ns to %0d ns", trace_file, from_ns, to_ns);
      #(from_ns * 1ns);
      $dumpfile(trace_file);
      $dumpvars(0, eru_tb.dut);
      if (to_ns >= 0) begin
        #((to_ns - from_ns) * 1ns);
        $display("power_window: window closed at %0d ns", longint'($realtime));
        $finish;
      end
    end
  end
endmodule

bind eru_tb power_window u_power_window ();
