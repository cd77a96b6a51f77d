// Lane bench with the soft-bit credits returned slowly, so that the lane stops after nearly every beat.
`timescale 1ns / 1ps

module lane_hold_tb;

  detector_lane_tb bench ();

  // DRAIN RATE
  // The lane bench sets its own rate before its reset, so the slow rate is set once the reset is over.
  initial begin
    int drain;
    if (!$value$plusargs("drain=%d", drain)) begin
      drain = 2;
    end
    wait (bench.rst_n);
    bench.drain_percent = drain;
  end

endmodule
