// Testbench wrapper that writes the switching activity of one run of the top-level bench.
module power_tb;

  pregel_demod_tb bench ();

  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
