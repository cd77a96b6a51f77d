// Lane bench wrapper that sets the top buffer's drain rate and counts held cycles and the FIFO's fill.
`timescale 1ns / 1ps

module review_hold_tb;

  detector_lane_tb bench ();

  int drain;
  int held;
  int deepest;
  int deferred;

  // The bench sets its drain rate at time 0, so it is overwritten once the lane is out of reset.
  initial begin
    if ($value$plusargs("drain=%d", drain)) begin
      #20;
      bench.drain_percent = drain;
    end
  end

  // HOLD AND FIFO
  always @(posedge bench.clk) begin
    if (bench.rst_n && !bench.g_default.dut.en) begin
      held <= held + 1;
    end
    if (bench.rst_n && int'(bench.g_default.dut.fifo_count) > deepest) begin
      deepest <= int'(bench.g_default.dut.fifo_count);
    end
    if (bench.rst_n && bench.g_default.dut.read && (bench.g_default.dut.g_column[0].u_column.pending ||
        bench.g_default.dut.g_column[1].u_column.pending || bench.g_default.dut.g_column[2].u_column.pending ||
        bench.g_default.dut.g_column[3].u_column.pending)) begin
      deferred <= deferred + 1;
    end
  end

  final begin
    $display("HOLD drain %0d%%: held %0d cycles, FIFO at most %0d of 4, %0d writes deferred by the read", bench.drain_percent,
             held, deepest, deferred);
  end

endmodule
