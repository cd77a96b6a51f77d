`timescale 1ps/1ps
module top_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #470 clk = !clk;
  always #5000 pclk = !pclk;

  // PORTS
  logic         hest_valid = 1'b0;
  logic         hest_ready;
  logic [127:0] hest_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [127:0] rx_data = '0;
  logic         llr_valid;
  logic         llr_ready = 1'b1;
  logic [63:0]  llr_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [23:0]  scan_out;

  pregel_demod dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hest_valid  (hest_valid),
    .hest_ready  (hest_ready),
    .hest_data   (hest_data),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  bit standins = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int wait_cycles = 0;
    @(posedge pclk);
    #1000;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready && (wait_cycles < 2000)) begin
      wait_cycles++;
      @(negedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1000;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (wait_cycles >= 2000) begin
      check(1'b0, $sformatf("APB transfer to 0x%03x completes", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, wdata, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    apb_access(1'b0, address, 32'd0, rdata, error);
  endtask

  // DESCRIPTOR
  int tones;
  int symbols;
  logic [29:0] format;

  function automatic int beats_per_tone(input logic [29:0] value);
    int bits = 0;
    for (int stream = 0; stream <= value[1:0]; stream++) begin
      int modulation = value[7*stream+2 +: 3];
      bits += (modulation == 0) ? 1 : 2 * modulation;
    end
    return (bits + 9) / 10;
  endfunction

  task automatic push(input int n, input int s, input logic [29:0] f, output logic error);
    logic unused;
    apb_write(12'h008, n, unused);
    apb_write(12'h00C, s, unused);
    apb_write(12'h010, {2'd0, f}, unused);
    apb_write(12'h014, 32'd1, error);
  endtask

  // TRAFFIC
  logic [95:0] vectors [$];
  int          indices [$];
  int          expected_beats = 0;
  int          received_beats = 0;
  int          beat_errors = 0;
  int          tone_position = 0;
  int          beat_in_tone = 0;
  int          packet_vectors = 0;
  bit          random_ready = 1'b0;

  task automatic send_estimates(input int n);
    for (int beat = 0; beat < 3 * n; beat++) begin
      @(negedge clk);
      hest_valid = 1'b1;
      hest_data  = {$urandom, $urandom, $urandom, $urandom};
      while (!hest_ready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    hest_valid = 1'b0;
  endtask

  task automatic send_vectors(input int n, input int s, input int bad_position);
    int count = 0;
    for (int symbol = 0; symbol < s; symbol++) begin
      for (int tone = 0; tone < n; tone++) begin
        logic [95:0] samples;
        int index;
        samples = {$urandom, $urandom, $urandom};
        index   = (count == bad_position) ? n + 1 : tone;
        vectors.push_back(samples);
        indices.push_back(index);
        count++;
        @(negedge clk);
        rx_valid = 1'b1;
        rx_data  = {20'd0, (count == n * s), 11'(index), samples};
        while (!rx_ready) begin
          @(negedge clk);
        end
      end
    end
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  int rx_taken = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      rx_taken++;
    end
  end

  // IDLE CLOCKS
  // Edges of every gated clock are counted over a window in which the core is idle.
  bit count_idle_edges = 1'b0;
  int idle_edges [7];

  always @(posedge dut.clk_qr) begin
    if (count_idle_edges) begin
      idle_edges[0]++;
    end
  end

  always @(posedge dut.clk_lane[0]) begin
    if (count_idle_edges) begin
      idle_edges[1]++;
    end
  end

  always @(posedge dut.clk_lane[1]) begin
    if (count_idle_edges) begin
      idle_edges[2]++;
    end
  end

  always @(posedge dut.clk_lane[2]) begin
    if (count_idle_edges) begin
      idle_edges[3]++;
    end
  end

  always @(posedge dut.clk_lane[3]) begin
    if (count_idle_edges) begin
      idle_edges[4]++;
    end
  end

  always @(posedge dut.clk_packet) begin
    if (count_idle_edges) begin
      idle_edges[5]++;
    end
  end

  always @(posedge dut.clk_factor) begin
    if (count_idle_edges) begin
      idle_edges[6]++;
    end
  end

  // Every accepted soft-bit beat is checked against the vector it belongs to.
  always @(posedge clk) begin
    if (random_ready) begin
      llr_ready <= ($urandom_range(0, 3) != 0);
    end
    if (llr_valid && llr_ready) begin
      int beats;
      bit error_tone;
      bit tone_end;
      logic [59:0] want;
      received_beats++;
      beats      = beats_per_tone(format);
      error_tone = (indices.size() > 0) && (indices[0] >= tones);
      tone_end   = (beat_in_tone == beats - 1);
      want       = error_tone ? 60'd0 : {vectors.size() > 0 ? vectors[0][51:0] : 52'd0, 4'(beat_in_tone), 4'hA};
      if (llr_data[60] != (beat_in_tone == 0)) beat_errors++;
      if (llr_data[61] != tone_end) beat_errors++;
      if (llr_data[62] != error_tone) beat_errors++;
      if (llr_data[63] != (tone_end && (tone_position == packet_vectors - 1))) beat_errors++;
      if ((standins || error_tone) && (llr_data[59:0] != want)) beat_errors++;
      if (tone_end) begin
        beat_in_tone = 0;
        tone_position++;
        if (vectors.size() > 0) begin
          void'(vectors.pop_front());
          void'(indices.pop_front());
        end
      end else begin
        beat_in_tone++;
      end
    end
  end

  task automatic run_packet(input int n, input int s, input logic [29:0] f, input int bad_position, input string name);
    logic error;
    int timeout = 0;
    tones          = n;
    symbols        = s;
    format         = f;
    tone_position  = 0;
    beat_in_tone   = 0;
    packet_vectors = n * s;
    received_beats = 0;
    beat_errors    = 0;
    expected_beats = n * s * beats_per_tone(f);
    push(n, s, f, error);
    check(!error, {name, ": push accepted"});
    fork
      send_estimates(n);
      send_vectors(n, s, bad_position);
    join
    while ((received_beats < expected_beats) && (timeout < 200000)) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    check(received_beats == expected_beats, $sformatf("%s: %0d soft-bit beats, expected %0d", name, received_beats, expected_beats));
    check(beat_errors == 0, $sformatf("%s: beat flags and data (%0d wrong)", name, beat_errors));
  endtask

  // TEST SEQUENCE
  logic [31:0] value;
  logic        error;
  int          cycles;
  bit          early;

  initial begin
    standins = $test$plusargs("standins");
    #50000;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #400000;

    // register map after reset
    apb_read(12'h000, value, error);
    check((value == 32'h5047_4D44) && !error, "ID reads 0x50474D44");
    apb_read(12'h008, value, error);
    check((value == 32'd1) && !error, "TONES resets to 1");
    apb_read(12'h00C, value, error);
    check((value == 32'd1) && !error, "SYMBOLS resets to 1");
    apb_read(12'h010, value, error);
    check((value == 32'd0) && !error, "FORMAT resets to 0");
    apb_read(12'h004, value, error);
    check((value[1:0] == 2'b11) && !error, "STATUS shows core ready and the power-up core reset");
    apb_write(12'h004, 32'h2, error);
    apb_read(12'h004, value, error);
    check((value[4:0] == 5'b10001) && !error, "STATUS[1] clears by writing 1, core idle");
    apb_write(12'h010, 32'hFFFF_FFFF, error);
    apb_read(12'h010, value, error);
    check((value == 32'h3FFF_FFFF) && !error, "FORMAT holds bits 29:0");
    apb_write(12'h008, 32'hFFFF_F123, error);
    apb_read(12'h008, value, error);
    check((value == 32'h123) && !error, "TONES holds bits 11:0");
    apb_read(12'h014, value, error);
    check((value == 32'd0) && !error, "PUSH reads 0");

    // error responses
    apb_read(12'h024, value, error);
    check((value == 32'd0) && error, "unmapped read returns 0 with pslverr");
    apb_read(12'h002, value, error);
    check((value == 32'd0) && error, "unaligned read returns 0 with pslverr");
    apb_write(12'h100, 32'd5, error);
    check(error, "unmapped write gets pslverr");
    apb_write(12'h000, 32'd5, error);
    check(error, "write to ID gets pslverr");
    apb_write(12'h018, 32'd5, error);
    check(error, "write to INDEX_ERRORS gets pslverr");
    apb_write(12'h020, 32'd5, error);
    check(error, "write to PACKETS gets pslverr");
    push(0, 1, 30'd1, error);
    check(error, "push with N = 0 gets pslverr");
    push(2049, 1, 30'd1, error);
    check(error, "push with N = 2049 gets pslverr");
    push(8, 0, 30'd1, error);
    check(error, "push with no symbols gets pslverr");
    push(8, 1, 30'(6 << 2), error);
    check(error, "push with modulation code 6 gets pslverr");
    push(8, 1, 30'(7 << 9), error);
    check(!error, "an unused stream's modulation is not checked");
    #400000;
    apb_read(12'h004, value, error);
    check(value[2] && !value[3], "STATUS[2] shows slot 0 in use");

    // the accepted push above is a one-stream BPSK packet of 8 tones
    tones = 8;
    symbols = 1;
    format = 30'(7 << 9);
    packet_vectors = 8;
    expected_beats = 8;
    received_beats = 0;
    tone_position = 0;
    fork
      send_estimates(8);
      send_vectors(8, 1, -1);
    join
    cycles = 0;
    while ((received_beats < expected_beats) && (cycles < 100000)) begin
      @(posedge clk);
      cycles++;
    end
    check((received_beats == 8) && (beat_errors == 0), "BPSK packet of 8 tones");

    // two streams, 64-QAM and 256-QAM: two beats a tone, one error tone, backpressure
    random_ready = 1'b1;
    run_packet(12, 2, 30'(1 | (3 << 2) | (4 << 9)), 5, "two-stream packet");
    random_ready = 1'b0;
    @(posedge clk);
    llr_ready <= 1'b1;

    // four 1024-QAM streams: four beats a tone, at full rate
    run_packet(16, 3, 30'(3 | (5 << 2) | (5 << 9) | (5 << 16) | (5 << 23)), -1, "four-stream packet");

    repeat (600) @(posedge clk);
    apb_read(12'h020, value, error);
    check((value == 32'd3) && !error, "PACKETS counts 3 packets");
    apb_read(12'h018, value, error);
    check((value == 32'd1) && !error, "INDEX_ERRORS counts the error tone");
    apb_read(12'h01C, value, error);
    check((value == 32'd0) && !error, "EOP_ERRORS stays 0");
    apb_read(12'h004, value, error);
    check((value[4:0] == 5'b10001) && !error, "STATUS shows both slots free and the core idle");
    for (int tap = 0; tap < 7; tap++) begin
      idle_edges[tap] = 0;
    end
    count_idle_edges = 1'b1;
    repeat (200) @(posedge clk);
    count_idle_edges = 1'b0;
    check(idle_edges[0] == 0, $sformatf("QR engine clock stopped while idle (%0d edges)", idle_edges[0]));
    for (int lane = 0; lane < 4; lane++) begin
      check(idle_edges[lane + 1] == 0, $sformatf("lane %0d clock stopped while idle (%0d edges)", lane, idle_edges[lane + 1]));
    end
    check(idle_edges[5] == 0, $sformatf("packet group clock stopped while idle (%0d edges)", idle_edges[5]));
    check(idle_edges[6] == 0, $sformatf("factor group clock stopped while idle (%0d edges)", idle_edges[6]));

    // both slots in use: the third push fails
    push(4, 1, 30'd0, error);
    check(!error, "first of two pending pushes accepted");
    push(4, 1, 30'd0, error);
    check(!error, "second of two pending pushes accepted");
    push(4, 1, 30'd0, error);
    check(error, "third push with both slots in use gets pslverr");

    // core reset with both packets pending: readies fall one cycle before the core resets
    fork
      send_estimates(4);
    join_none
    repeat (30) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    do begin
      @(posedge clk);
      #1;
    end while (dut.u_core_reset.reset_sync_n);
    @(posedge clk);
    #1;
    check(!hest_ready && !rx_ready, "readies low after the first edge with the synchronized reset low");
    check(dut.u_core_control.slot_valid == 2'b11, "core registers not yet reset at that edge");
    @(posedge clk);
    #1;
    check(dut.u_core_control.slot_valid == 2'b00, "core registers reset one edge later");
    disable fork;
    @(negedge clk);
    hest_valid = 1'b0;
    #20000;
    apb_read(12'h004, value, error);
    check(!error && (value[4:0] == 5'b00010), "STATUS during the core reset: no error, not ready, reset seen, copies at 0");
    apb_read(12'h020, value, error);
    check(error && (value == 32'd0), "PACKETS during the core reset: pslverr and 0");
    push(4, 1, 30'd0, error);
    check(error, "push during the core reset gets pslverr");
    @(negedge clk);
    rst_n = 1'b1;
    hest_valid = 1'b1;
    rx_valid = 1'b1;
    do begin
      @(posedge clk);
      #1;
    end while (!dut.u_core_reset.reset_sync_n);
    cycles = 0;
    early = 1'b0;
    while (!dut.u_core_reset.core_ready) begin
      @(posedge clk);
      #1;
      cycles++;
      early = early || hest_ready || rx_ready;
    end
    check(!early, "readies stay low until the core is ready");
    check(cycles == 16, $sformatf("core ready after the 16th edge counted from release (%0d)", cycles));
    repeat (40) @(posedge clk);
    check(!hest_ready && !rx_ready, "readies stay low with no descriptor after the reset");
    @(negedge clk);
    hest_valid = 1'b0;
    rx_valid = 1'b0;
    cycles = 0;
    value = 0;
    while (!value[0] && (cycles < 20)) begin
      apb_read(12'h004, value, error);
      cycles++;
    end
    check(value[1:0] == 2'b11, "STATUS shows ready again with the reset seen");
    apb_read(12'h008, value, error);
    check(value == 32'd4, "APB registers keep their values across a core reset");
    apb_read(12'h020, value, error);
    check((value == 32'd0) && !error, "PACKETS reads 0 after the core reset");
    run_packet(8, 2, 30'(2 << 2), -1, "packet after the core reset");

    // APB reset alone: registers return to reset values, the core keeps running
    @(negedge pclk);
    presetn = 1'b0;
    #50000;
    presetn = 1'b1;
    #30000;
    apb_read(12'h008, value, error);
    check(value == 32'd1, "TONES back to 1 after an APB reset");
    apb_read(12'h004, value, error);
    check((value[1:0] == 2'b01) && !error, "STATUS after an APB reset alone: ready, no core reset seen");
    run_packet(4, 1, 30'(1 << 2), -1, "packet after the APB reset");

    // full symbol buffer: without estimates no vector is dispatched, so the port takes
    // exactly 4,096 vectors and holds the rest until the factors come
    tones          = 2048;
    symbols        = 3;
    format         = 30'd0;
    tone_position  = 0;
    beat_in_tone   = 0;
    packet_vectors = 6144;
    received_beats = 0;
    beat_errors    = 0;
    expected_beats = 6144;
    push(2048, 3, 30'd0, error);
    check(!error, "full buffer: push accepted");
    rx_taken = 0;
    fork
      send_vectors(2048, 3, -1);
    join_none
    repeat (9000) @(posedge clk);
    check(rx_taken == 4096, $sformatf("full buffer: %0d vectors taken, expected 4096", rx_taken));
    early = 1'b0;
    repeat (200) begin
      @(posedge clk);
      early = early || rx_ready;
    end
    check(!early, "full buffer: rx_ready stays low");
    fork
      send_estimates(2048);
    join_none
    cycles = 0;
    while ((received_beats < expected_beats) && (cycles < 400000)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    check((received_beats == expected_beats) && (beat_errors == 0), $sformatf("full buffer: %0d soft-bit beats, expected 6144, %0d wrong", received_beats, beat_errors));
    check(rx_taken == 6144, "full buffer: every vector taken once the buffer drains");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5000000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
