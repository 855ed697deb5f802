// Testbench wrapper that records the engine's switching activity for power
module power_activity_top;

  dce_tb bench ();

  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) begin
      activity_file = "dce.saif";
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
