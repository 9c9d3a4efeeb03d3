// Activity dump around the resequencer testbench

module idle_power_tb;

  rsq_tb u_bench ();

  string dump_file;
  real   from_ns;
  real   to_ns;

  // Dump one window of the run, then stop. The run that gives the window has
  // already passed the bench, so the rest of it is not needed here.
  initial begin
    if ($value$plusargs("power_dump=%s", dump_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("idle_power_tb: DUMP FAIL power_dump needs power_from_ns and power_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, u_bench.dut);
      $display("idle_power_tb: dumping from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("idle_power_tb: DUMP DONE %0.1f ns to %0.1f ns", from_ns, $realtime);
      $finish;
    end
  end

endmodule
