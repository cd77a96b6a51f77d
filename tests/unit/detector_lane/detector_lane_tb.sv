// Unit testbench of detector_lane against the model's lane cases.
`timescale 1ns / 1ps

module detector_lane_tb;

  parameter int K = 0;                  // 0 keeps the lane's own default

  localparam int MAX_TONES = 1024;
  localparam int MAX_BEATS = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fac_valid = 1'b0;
  logic [127:0] fac_data = '0;
  logic [1:0]   fac_column = '0;
  logic [8:0]   fac_addr = '0;
  logic         fac_tag = 1'b0;
  logic         fac_ack;
  logic         fac_ack_tag;
  logic         vec_valid = 1'b0;
  logic [95:0]  vec_data = '0;
  logic [8:0]   vec_addr = '0;
  logic [29:0]  vec_format = '0;
  logic         vec_credit;
  logic         out_valid;
  logic [59:0]  out_data;
  logic         out_last;
  logic         out_credit = 1'b0;
  logic [3:0]   scan_out;

  if (K == 0) begin : g_default
    detector_lane dut (.*, .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0));
  end else begin : g_sized
    detector_lane #(.K(K)) dut (.*, .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0));
  end

  always #0.4705 clk = ~clk;

  // CASES
  logic [127:0] lane_in  [6*MAX_TONES];
  logic [63:0]  lane_out [MAX_BEATS];
  logic [31:0]  meta     [2];
  int           tones;
  int           beats;
  string        folder;
  string        test;
  int           seed;

  // TEST CONTROL
  int  acks;
  int  ack_errors;
  int  received;
  int  errors;
  int  sent_vectors;
  int  top_buffer;
  int  drain_percent;
  int  first_beat_cycle;
  int  last_beat_cycle;
  int  cycle;
  int  tone_of_beat;
  bit  overlap;
  bit  reset_test;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ACKNOWLEDGES
  always @(posedge clk) begin
    if (rst_n && fac_ack) begin
      if (fac_ack_tag !== acks[0]) begin
        ack_errors <= ack_errors + 1;
      end
      acks <= acks + 1;
    end
  end

  // OUTPUT CHECK AND TOP-SIDE BUFFER
  // The top's eight-beat buffer drains at drain_percent and returns one credit a beat.
  always @(posedge clk) begin
    int level;
    level = top_buffer + (out_valid ? 1 : 0);
    out_credit <= 1'b0;
    if (level > 0 && $urandom_range(99) < drain_percent) begin
      level = level - 1;
      out_credit <= 1'b1;
    end
    top_buffer <= level;
    if (out_valid) begin
      if (received >= beats) begin
        $display("extra beat %h", out_data);
        errors <= errors + 1;
      end else if (out_data !== lane_out[received][59:0] || out_last !== lane_out[received][61]) begin
        if (errors < 10) begin
          $display("beat %0d (tone %0d): got %h last %b, expected %h last %b", received, tone_of_beat,
                   out_data, out_last, lane_out[received][59:0], lane_out[received][61]);
        end
        errors <= errors + 1;
      end
      if (received == 0) begin
        first_beat_cycle <= cycle;
      end
      last_beat_cycle <= cycle;
      if (lane_out[received][61]) begin
        tone_of_beat <= tone_of_beat + 1;
      end
      received <= received + 1;
    end
  end

  // Credits may not be overspent: the lane holds eight beats of credit.
  always @(posedge clk) begin
    if (top_buffer > 8) begin
      $display("BENCH FAIL top buffer overrun");
      $finish;
    end
  end

  task automatic send_factors(input int tone);
    for (int c = 0; c < 4; c++) begin
      fac_valid  <= 1'b1;
      fac_data   <= lane_in[6*tone + 2 + c];
      fac_column <= 2'(c);
      fac_addr   <= 9'(tone);
      fac_tag    <= tone[0];
      @(posedge clk);
    end
    fac_valid <= 1'b0;
  endtask

  // VECTOR CREDIT
  int credits_back;

  always @(posedge clk) begin
    if (vec_credit) begin
      credits_back <= credits_back + 1;
    end
  end

  task automatic send_vector(input int tone);
    while (2 + credits_back - sent_vectors == 0) begin
      @(posedge clk);
    end
    vec_valid     <= 1'b1;
    vec_data      <= lane_in[6*tone][95:0];
    vec_format    <= lane_in[6*tone + 1][29:0];
    vec_addr      <= 9'(tone);
    sent_vectors  = sent_vectors + 1;
    @(posedge clk);
    vec_valid <= 1'b0;
  endtask

  task automatic reset_lane();
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "rate";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/lane_in.hex"}, lane_in);
    $readmemh({folder, "/lane_out.hex"}, lane_out);
    $readmemh({folder, "/lane_meta.hex"}, meta);
    tones = meta[0];
    beats = meta[1];
    if (tones < 1 || tones > 512) begin
      $display("BENCH FAIL unreadable cases in %s", folder);
      $finish;
    end

    overlap       = test == "overlap";
    reset_test    = test == "reset";
    drain_percent = (test == "stall") ? 10 : 100;
    cycle         = 0;
    acks          = 0;
    ack_errors    = 0;
    received      = 0;
    errors        = 0;
    top_buffer    = 0;
    tone_of_beat  = 0;
    sent_vectors  = 0;
    credits_back  = 0;

    reset_lane();

    // Reset in mid-traffic: half the factors and some vectors, then a clean start.
    if (reset_test) begin
      for (int t = 0; t < 40; t++) begin
        send_factors(t);
        repeat (12) @(posedge clk);
      end
      for (int t = 0; t < 6; t++) begin
        send_vector(t);
      end
      repeat (30) @(posedge clk);
      rst_n <= 1'b0;
      repeat (8) @(posedge clk);
      // The lane's reset is two registers deep: a beat driven after the second edge is the first taken.
      rst_n <= 1'b1;
      repeat (2) @(posedge clk);
      acks          = 0;
      received      = 0;
      tone_of_beat  = 0;
      top_buffer    = 0;
      sent_vectors  = 0;
      credits_back  = 0;
    end

    if (overlap) begin
      // Factors run a few tones ahead of the vectors, as the QR engine does.
      fork
        begin
          for (int t = 0; t < tones; t++) begin
            send_factors(t);
            repeat (12 + $urandom_range(8)) @(posedge clk);
          end
        end
        begin
          for (int t = 0; t < tones; t++) begin
            while (acks <= t) begin
              @(posedge clk);
            end
            send_vector(t);
          end
        end
      join
    end else begin
      for (int t = 0; t < tones; t++) begin
        send_factors(t);
        repeat (12) @(posedge clk);
      end
      repeat (4) @(posedge clk);
      if (acks != tones) begin
        $display("BENCH FAIL %0d acknowledges for %0d tones", acks, tones);
      end
      for (int t = 0; t < tones; t++) begin
        send_vector(t);
      end
    end

    while (received < beats) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    $display("%0d tones, %0d beats, %0d beat errors, %0d acknowledges, %0d tag errors",
             tones, received, errors, acks, ack_errors);
    $display("FIGURE cycles_per_tone %0.2f", real'(last_beat_cycle - first_beat_cycle) / real'(tones - 1));
    if (errors == 0 && ack_errors == 0 && received == beats && acks == tones) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog, %0d of %0d beats", received, beats);
    $finish;
  end

endmodule
