`timescale 1ns/1ps

// Self-checking top-level testbench of pregel_demod.
module pregel_demod_tb;

  // TEST DATA LIMITS
  localparam int MAX_PACKETS = 64;
  localparam int MAX_HEST_BEATS = 16384;
  localparam int MAX_RX_BEATS = 16384;
  localparam int MAX_LLR_BEATS = 65536;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TONES = 12'h008;
  localparam logic [11:0] ADDRESS_SYMBOLS = 12'h00C;
  localparam logic [11:0] ADDRESS_FORMAT = 12'h010;
  localparam logic [11:0] ADDRESS_PUSH = 12'h014;
  localparam logic [11:0] ADDRESS_INDEX_ERRORS = 12'h018;
  localparam logic [11:0] ADDRESS_EOP_ERRORS = 12'h01C;
  localparam logic [11:0] ADDRESS_PACKETS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5047_4D44;
  localparam logic [31:0] STATUS_READY = 32'h01;
  localparam logic [31:0] STATUS_RESET_SEEN = 32'h02;
  localparam logic [31:0] STATUS_SLOTS = 32'h0C;
  localparam logic [31:0] STATUS_IDLE = 32'h10;
  localparam logic [31:0] TONES_MASK = 32'h0000_0FFF;
  localparam logic [31:0] SYMBOLS_MASK = 32'h0000_FFFF;
  localparam logic [31:0] FORMAT_MASK = 32'h3FFF_FFFF;

  // CLOCKS AND RESETS
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.3;                 // first pclk rising edge, ns
  localparam real RESET_LENGTH = 40.0;              // the specification's minimum, four pclk periods
  localparam int READY_LOW_EDGE = 4;                // readies fall at the third clk edge after rst_n falls
  localparam int LLR_LOW_EDGE = 5;                  // llr_valid falls at the fourth

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real clk_period = 0.941;

  // DUT PORTS
  logic         hest_valid = 1'b0;
  wire          hest_ready;
  logic [127:0] hest_data = '0;
  logic         rx_valid = 1'b0;
  wire          rx_ready;
  logic [127:0] rx_data = '0;
  wire          llr_valid;
  logic         llr_ready = 1'b0;
  wire  [63:0]  llr_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // TEST DATA
  logic [31:0]  meta_mem [0:5];
  logic [31:0]  desc_mem [0:3*MAX_PACKETS-1];
  logic [127:0] hest_mem [0:MAX_HEST_BEATS-1];
  logic [127:0] rx_mem [0:MAX_RX_BEATS-1];
  logic [63:0]  llr_mem [0:MAX_LLR_BEATS-1];

  string case_directory;
  string case_name;
  int packet_count;
  int hest_total;
  int rx_total;
  int llr_total;
  int index_errors_expected;
  int eop_errors_expected;
  int packet_hest_end [MAX_PACKETS];                // beats up to and including the packet
  int packet_rx_end [MAX_PACKETS];

  // RUN STATE
  string test_name;
  int seed;
  int failures;
  longint cycle;

  int hest_next;                                    // beat presented or due next
  int hest_end;
  int hest_allowed;                                 // beats of the packets pushed so far
  int hest_gap_percent;
  int hest_probe;                                   // cycles of beats offered past the end
  bit hest_enable;

  int rx_next;
  int rx_end;
  int rx_allowed;
  int rx_gap_percent;
  int rx_probe;
  bit rx_enable;

  bit llr_check;
  int llr_next;
  int llr_end;
  int llr_ignored;
  int llr_stall_percent;
  bit llr_block;
  bit llr_held_valid;
  logic [63:0] llr_held_data;
  int tones_done;
  int packet_tones_done;
  int packets_done;
  int figure_first_tone;
  int figure_last_tone;
  longint figure_first_cycle;
  longint figure_last_cycle;

  bit core_reset_watch;                             // rst_n is low, from time zero at power-up
  real core_reset_fall;
  int core_reset_edges;                             // clk rising edges since rst_n fell
  real core_reset_clear;                            // fourth of those edges, where the slots are cleared
  bit ports_closed;                                 // no descriptor can be pending
  bit quiet_check;
  logic [100:0] quiet_value;
  bit x_check;
  real transfer_time;                               // setup to completion of the last APB transfer, ns
  real transfer_end;
  real push_time;

  // REPORTING
  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
    end
  endfunction

  // The calling process blocks after $finish so that nothing is printed after the verdict.
  task automatic stop_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, failures);
    end
    $finish;
    forever @(posedge clk);
  endtask

  function automatic void report_state();
    $display("state: estimates %0d/%0d accepted, vectors %0d/%0d accepted, soft-bit beats %0d/%0d, packets %0d/%0d",
             hest_next, hest_end, rx_next, rx_end, llr_next, llr_end, packets_done, packet_count);
  endfunction

  // CLOCK GENERATION
  // The high phase is rounded down to the picosecond so that the period stays exact.
  initial begin
    real high_time;
    real low_time;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.941;
    end
    high_time = $floor(clk_period * 500.0) / 1000.0;
    low_time = clk_period - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // CLK DOMAIN DRIVERS AND CHECKERS
  always @(posedge clk) begin
    cycle++;

    // estimates
    if (hest_valid && hest_ready) begin
      if (hest_next >= hest_allowed) begin
        fail($sformatf("estimate beat %0d accepted before its descriptor was pushed", hest_next));
      end
      if (hest_next < hest_end) begin
        hest_next++;
      end
    end
    if (!hest_enable) begin
      hest_valid <= 1'b0;
    end else if (hest_next >= hest_end) begin
      hest_valid <= hest_probe > 0;
      hest_data <= '1;
      if (hest_probe > 0) hest_probe--;
    end else if (!hest_valid || hest_ready) begin
      if (hest_gap_percent == 0 || $urandom_range(99) >= hest_gap_percent) begin
        hest_valid <= 1'b1;
        hest_data <= hest_mem[hest_next];
      end else begin
        hest_valid <= 1'b0;
      end
    end

    // tone vectors
    if (rx_valid && rx_ready) begin
      if (rx_next >= rx_allowed) begin
        fail($sformatf("tone vector %0d accepted before its descriptor was pushed", rx_next));
      end
      if (rx_next < rx_end) begin
        rx_next++;
      end
    end
    if (!rx_enable) begin
      rx_valid <= 1'b0;
    end else if (rx_next >= rx_end) begin
      rx_valid <= rx_probe > 0;
      rx_data <= '1;
      if (rx_probe > 0) rx_probe--;
    end else if (!rx_valid || rx_ready) begin
      if (rx_gap_percent == 0 || $urandom_range(99) >= rx_gap_percent) begin
        rx_valid <= 1'b1;
        rx_data <= rx_mem[rx_next];
      end else begin
        rx_valid <= 1'b0;
      end
    end

    // soft-bit scoreboard
    // Beats taken before llr_valid is defined in a reset are not counted.
    if (llr_valid && llr_ready) begin
      if (!llr_check) begin
        if (!core_reset_watch) llr_ignored++;
      end else if (llr_next >= llr_end) begin
        fail($sformatf("soft-bit beat %0d beyond the %0d expected: got %016h", llr_next, llr_end, llr_data));
        llr_next++;
      end else begin
        if (llr_data !== llr_mem[llr_next]) begin
          fail($sformatf("soft-bit beat %0d of %s (packet %0d, tone %0d of the packet): expected %016h got %016h",
                         llr_next, case_name, packets_done, packet_tones_done, llr_mem[llr_next], llr_data));
        end
        if (llr_data[61]) begin
          tones_done++;
          packet_tones_done++;
          if (tones_done == figure_first_tone) figure_first_cycle = cycle;
          if (tones_done == figure_last_tone) figure_last_cycle = cycle;
        end
        if (llr_data[63]) begin
          packets_done++;
          packet_tones_done = 0;
        end
        llr_next++;
      end
    end
    if (llr_held_valid && !core_reset_watch && (!llr_valid || llr_data !== llr_held_data)) begin
      fail($sformatf("soft-bit beat %016h changed to valid %0b data %016h while llr_ready was low",
                     llr_held_data, llr_valid, llr_data));
    end
    llr_held_valid = llr_valid && !llr_ready;
    llr_held_data = llr_data;
    if (llr_block) begin
      llr_ready <= 1'b0;
    end else if (llr_stall_percent == 0) begin
      llr_ready <= 1'b1;
    end else begin
      llr_ready <= $urandom_range(99) >= llr_stall_percent;
    end

    // port state during a core reset and with no descriptor pending
    // The outputs are sampled before each edge, so a port that falls at edge n is judged from edge n+1 on.
    // Before that the outputs are not defined, which matters at power-up where every register starts at random.
    if (core_reset_watch && $realtime > core_reset_fall) begin
      core_reset_edges++;
      if (core_reset_edges == READY_LOW_EDGE) core_reset_clear = $realtime;
      if (core_reset_edges >= READY_LOW_EDGE && (hest_ready || rx_ready)) begin
        fail($sformatf("hest_ready %0b rx_ready %0b at clk edge %0d after rst_n fell", hest_ready, rx_ready,
                       core_reset_edges));
      end
      if (core_reset_edges >= LLR_LOW_EDGE && llr_valid) begin
        fail($sformatf("llr_valid high at clk edge %0d after rst_n fell", core_reset_edges));
      end
    end
    if (ports_closed && (hest_ready || rx_ready)) begin
      fail($sformatf("hest_ready %0b rx_ready %0b with no descriptor pending", hest_ready, rx_ready));
    end
    if (quiet_check && {hest_ready, rx_ready, llr_valid, llr_data, apb_pready, apb_pslverr, apb_prdata} !== quiet_value) begin
      fail("an output changed in the idle window");
    end
    if (x_check && ($isunknown({hest_ready, rx_ready, llr_valid}) || (llr_valid && $isunknown(llr_data)))) begin
      fail("unknown value on hest_ready, rx_ready, llr_valid or llr_data");
    end
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // TEST CASE LOADING
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    int hest_sum;
    int rx_sum;
    int packet;

    path = {case_directory, "/", name};
    case_name = name;
    foreach (meta_mem[i]) meta_mem[i] = 'x;
    if (!file_exists({path, "/meta.hex"}) || !file_exists({path, "/desc.hex"}) || !file_exists({path, "/hest.hex"})
        || !file_exists({path, "/rx.hex"}) || !file_exists({path, "/llr.hex"})) begin
      fail($sformatf("test case %s is incomplete", path));
      stop_run();
    end
    $readmemh({path, "/meta.hex"}, meta_mem);
    if ($isunknown({meta_mem[0], meta_mem[1], meta_mem[2], meta_mem[3], meta_mem[4], meta_mem[5]})) begin
      fail($sformatf("%s/meta.hex has fewer than six lines", path));
      stop_run();
    end
    packet_count = meta_mem[0];
    hest_total = meta_mem[1];
    rx_total = meta_mem[2];
    llr_total = meta_mem[3];
    index_errors_expected = meta_mem[4];
    eop_errors_expected = meta_mem[5];
    if (packet_count < 1 || packet_count > MAX_PACKETS || hest_total > MAX_HEST_BEATS || rx_total > MAX_RX_BEATS
        || llr_total > MAX_LLR_BEATS) begin
      fail($sformatf("test case %s exceeds the bench's arrays", path));
      stop_run();
    end
    $readmemh({path, "/desc.hex"}, desc_mem, 0, 3 * packet_count - 1);
    $readmemh({path, "/hest.hex"}, hest_mem, 0, hest_total - 1);
    $readmemh({path, "/rx.hex"}, rx_mem, 0, rx_total - 1);
    $readmemh({path, "/llr.hex"}, llr_mem, 0, llr_total - 1);

    // packet boundaries and sizes
    hest_sum = 0;
    rx_sum = 0;
    for (int p = 0; p < packet_count; p++) begin
      hest_sum += 3 * desc_mem[3 * p];
      rx_sum += desc_mem[3 * p] * desc_mem[3 * p + 1];
      packet_hest_end[p] = hest_sum;
      packet_rx_end[p] = rx_sum;
    end
    hest_allowed = 0;
    rx_allowed = 0;
    packet = 0;
    for (int beat = 0; beat < llr_total; beat++) begin
      if (llr_mem[beat][63]) packet++;
    end
    if (hest_sum != hest_total || rx_sum != rx_total || packet != packet_count) begin
      fail($sformatf("test case %s is inconsistent: %0d/%0d estimate beats, %0d/%0d vectors, %0d/%0d packets",
                     path, hest_sum, hest_total, rx_sum, rx_total, packet, packet_count));
      stop_run();
    end
  endtask

  // STREAM CONTROL
  task automatic start_streams(input int hest_gap, input int rx_gap, input bit probe);
    hest_next = 0;
    hest_end = hest_total;
    hest_gap_percent = hest_gap;
    hest_probe = probe ? 64 : 0;
    rx_next = 0;
    rx_end = rx_total;
    rx_gap_percent = rx_gap;
    rx_probe = probe ? 64 : 0;
    llr_next = 0;
    llr_end = llr_total;
    tones_done = 0;
    packet_tones_done = 0;
    packets_done = 0;
    llr_check = 1'b1;
    hest_enable = 1'b1;
    rx_enable = 1'b1;
  endtask

  task automatic stop_streams();
    hest_enable = 1'b0;
    rx_enable = 1'b0;
    llr_check = 1'b0;
    @(posedge clk);
  endtask

  task automatic wait_stream_done();
    wait (llr_next >= llr_end);
    wait_cycles(100);
    if (llr_next != llr_end) begin
      fail($sformatf("%0d soft-bit beats for %0d expected", llr_next, llr_end));
    end
    if (hest_next != hest_end || rx_next != rx_end) begin
      fail($sformatf("soft bits complete with %0d/%0d estimate beats and %0d/%0d vectors accepted",
                     hest_next, hest_end, rx_next, rx_end));
    end
  endtask

  // APB MASTER
  // Inputs change on the falling edge of pclk and outputs are sampled on the rising edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input bit start_now, output logic [31:0] read_data, output bit error,
                              output bit aborted);
    int waits;
    real start;
    string kind;
    if (write) kind = "write";
    else kind = "read";
    if (!start_now) @(negedge pclk);
    start = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB %s of 0x%03h never completed", kind, address));
        stop_run();
      end
    end
    transfer_time = $realtime - start;
    transfer_end = $realtime;
    if (!aborted && waits == 0) begin
      fail($sformatf("APB %s of 0x%03h completed without a wait state", kind, address));
    end
    if (!aborted && $isunknown({error, read_data})) begin
      fail($sformatf("APB %s of 0x%03h returned unknown data or error", kind, address));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, 1'b0, read_data, error, aborted);
    if (error != expect_error) begin
      fail($sformatf("APB write of %08h to 0x%03h: pslverr %0b, expected %0b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, 1'b0, data, error, aborted);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input bit expect_error);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error != expect_error || (data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of 0x%03h: expected %08h (mask %08h) pslverr %0b, got %08h pslverr %0b",
                     address, expected, mask, expect_error, data, error));
    end
  endtask

  // REGISTER SEQUENCES
  task automatic write_descriptor(input int packet);
    apb_write(ADDRESS_TONES, desc_mem[3 * packet], 1'b0);
    apb_write(ADDRESS_SYMBOLS, desc_mem[3 * packet + 1], 1'b0);
    apb_write(ADDRESS_FORMAT, desc_mem[3 * packet + 2], 1'b0);
  endtask

  task automatic push_packet(input int packet, input bit expect_error);
    write_descriptor(packet);
    if (!expect_error) begin
      ports_closed = 1'b0;
      hest_allowed = packet_hest_end[packet];
      rx_allowed = packet_rx_end[packet];
    end
    apb_write(ADDRESS_PUSH, 32'h1, expect_error);
    if (!expect_error) push_time = transfer_time;
  endtask

  // The push is repeated while both slots are full, so that it is taken within one push time of the release.
  // A refused push must leave the packet's beats untaken.
  task automatic push_when_free(input int packet);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int refused;
    int hest_before;
    int rx_before;
    hest_before = packet > 0 ? packet_hest_end[packet - 1] : 0;
    rx_before = packet > 0 ? packet_rx_end[packet - 1] : 0;
    write_descriptor(packet);
    ports_closed = 1'b0;
    refused = 0;
    forever begin
      hest_allowed = packet_hest_end[packet];
      rx_allowed = packet_rx_end[packet];
      apb_transfer(1'b1, ADDRESS_PUSH, 32'h1, 1'b0, read_data, error, aborted);
      if (!error) break;
      hest_allowed = hest_before;
      rx_allowed = rx_before;
      if (hest_next > hest_allowed || rx_next > rx_allowed) begin
        fail($sformatf("beats of packet %0d accepted while its push was refused", packet));
      end
      refused++;
      if (refused == 1000) begin
        fail($sformatf("push of packet %0d refused 1000 times", packet));
        report_state();
        stop_run();
      end
    end
    push_time = transfer_time;
    $display("packet %0d pushed at %0.3f ns after %0d refused pushes", packet, $realtime, refused);
  endtask

  task automatic read_status(output logic [31:0] status, output bit error);
    apb_read(ADDRESS_STATUS, status, error);
  endtask

  // Polls STATUS until the core reports ready. Reads fail while the core is in reset.
  task automatic wait_core_ready();
    logic [31:0] status;
    bit error;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status, error);
      if (!error && status[0]) return;
    end
    fail("STATUS[0] never set after reset");
    stop_run();
  endtask

  // Status copies are refreshed every few hundred nanoseconds, so the slot bits are polled.
  task automatic wait_slot_free();
    logic [31:0] status;
    bit error;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status, error);
      if (!error && (status & STATUS_SLOTS) != STATUS_SLOTS) return;
    end
    fail("no descriptor slot freed");
    report_state();
    stop_run();
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit error;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(address, data, error);
      if (!error && (data & mask) == (expected & mask)) return;
    end
    fail($sformatf("register 0x%03h reads %08h pslverr %0b, expected %08h (mask %08h)", address, data, error,
                   expected, mask));
  endtask

  // PACKET SEQUENCES
  // Packet p is pushed once packet p-2 has left and its slot reads free.
  task automatic push_all_packets(input int first);
    for (int p = first; p < packet_count; p++) begin
      if (p >= 2) begin
        wait (packets_done >= p - 1);
        wait_slot_free();
      end
      push_packet(p, 1'b0);
    end
  endtask

  task automatic run_case(input string name, input int hest_gap, input int rx_gap);
    load_case(name);
    start_streams(hest_gap, rx_gap, 1'b1);
    push_all_packets(0);
    wait_stream_done();
    $display("%s: %0d packets, %0d soft-bit beats checked", name, packet_count, llr_next);
  endtask

  // The case is repeated once so that two packets can occupy both slots.
  task automatic repeat_case();
    for (int i = 0; i < hest_total; i++) hest_mem[hest_total + i] = hest_mem[i];
    for (int i = 0; i < rx_total; i++) rx_mem[rx_total + i] = rx_mem[i];
    for (int i = 0; i < llr_total; i++) llr_mem[llr_total + i] = llr_mem[i];
    for (int i = 0; i < 3 * packet_count; i++) desc_mem[3 * packet_count + i] = desc_mem[i];
    for (int p = 0; p < packet_count; p++) begin
      packet_hest_end[packet_count + p] = hest_total + packet_hest_end[p];
      packet_rx_end[packet_count + p] = rx_total + packet_rx_end[p];
    end
    hest_total *= 2;
    rx_total *= 2;
    llr_total *= 2;
    packet_count *= 2;
  endtask

  // RESETS
  // rst_n is low from time zero, so the power-up reset is judged like any other core reset from its first clk edge.
  task automatic power_on_reset();
    assert_core_reset();
    presetn = 1'b0;
    wait_ns(50.0);
    @(negedge clk);
    release_core_reset();
    presetn = 1'b1;
    wait_core_ready();
    x_check = 1'b1;
  endtask

  task automatic assert_core_reset();
    core_reset_fall = $realtime;
    core_reset_edges = 0;
    core_reset_watch = 1'b1;
    llr_check = 1'b0;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_reset_watch = 1'b0;
    ports_closed = 1'b1;
  endtask

  // Checks that the traffic of the current case is under way on all three ports.
  task automatic expect_traffic(input string where);
    if (hest_next == 0 || rx_next == 0 || llr_next == 0) begin
      fail($sformatf("no traffic on every port %s", where));
      report_state();
    end
  endtask

  // Sweeps rst_n (core), presetn (apb) or both across one push, one step of the given length at a time, from
  // the setup phase of the push on. Every push must complete, and the core must come back with no descriptor
  // pending. A push that survives an APB reset alone must be whole, which the packet that follows shows.
  task automatic sweep_reset_over_push(input bit core, input bit apb, input real step_ns, input int steps);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    bit taken;
    int pushed;
    int failed;
    pushed = 0;
    failed = 0;
    for (int step = 0; step < steps; step++) begin
      write_descriptor(0);
      ports_closed = 1'b0;
      fork
        apb_transfer(1'b1, ADDRESS_PUSH, 32'h1, 1'b0, read_data, error, aborted);
        begin
          @(negedge pclk);
          wait_ns(step * step_ns + 0.25);
          if (core) assert_core_reset();
          if (apb) presetn = 1'b0;
          wait_ns(RESET_LENGTH);
          if (core) release_core_reset();
          if (apb) presetn = 1'b1;
        end
      join
      if (!aborted && !error) pushed++;
      if (!aborted && error) failed++;

      // The outcome is sampled one pclk period before completion. A push still open when the core reset
      // cleared the slots has lost its descriptor. The APB side sees the reset only through its synchronizer,
      // so the error is due from two pclk periods after the clear on.
      if (core && !aborted && !error && transfer_end - PCLK_PERIOD >= core_reset_clear + 2.0 * PCLK_PERIOD) begin
        fail($sformatf("push at step %0d completed without pslverr %0.3f ns after the core reset cleared the slots",
                       step, transfer_end - core_reset_clear));
      end
      if (core) begin
        wait_core_ready();
        ports_closed = 1'b1;
        wait_cycles(64);
      end else begin
        // APB reset alone: the core keeps the descriptor if the push was taken
        taken = 1'b0;
        for (int wait_cycle = 0; wait_cycle < 300; wait_cycle++) begin
          @(posedge clk);
          if (hest_ready) taken = 1'b1;
        end
        if (!aborted && error) begin
          fail($sformatf("push interrupted by presetn at step %0d completed with pslverr", step));
        end
        if (!aborted && !error && !taken) begin
          fail($sformatf("push at step %0d completed without pslverr but no descriptor is pending", step));
        end
        if (taken) begin
          hest_allowed = hest_total;
          rx_allowed = rx_total;
        end else begin
          push_packet(0, 1'b0);
        end
        start_streams(0, 0, 1'b0);
        wait_stream_done();
        stop_streams();
      end
    end
    $display("reset over a push: %0d steps of %0.3f ns, %0d pushes completed, %0d failed, %0d aborted", steps,
             step_ns, pushed, failed, steps - pushed - failed);
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    load_case("workload");
    figure_first_tone = desc_mem[0] + 16;
    figure_last_tone = 2 * desc_mem[0];
    start_streams(0, 0, 1'b1);
    push_all_packets(0);
    wait_stream_done();
    rate = real'(figure_last_cycle - figure_first_cycle) / real'(figure_last_tone - figure_first_tone);
    $display("workload: %0d soft-bit beats checked in %0d cycles", llr_next, cycle);
    $display("FIGURE cycles_per_tone %0.3f", rate);
    if (rate > 4.0) begin
      fail($sformatf("%0.3f cycles per tone in the second symbol, above 4.0", rate));
    end
  endtask

  // The last symbol is timed from the last beat of the symbol before it.
  task automatic test_n234();
    int tones;
    int symbols;
    int limit;
    real rate;
    load_case("n234");
    tones = desc_mem[0];
    symbols = desc_mem[1];
    if (packet_count == 1 && symbols >= 2) begin
      figure_first_tone = (symbols - 1) * tones;
      figure_last_tone = symbols * tones;
    end
    start_streams(0, 0, 1'b1);
    push_all_packets(0);
    wait_stream_done();
    $display("n234: %0d packets, %0d soft-bit beats checked", packet_count, llr_next);
    if (packet_count == 1 && symbols >= 2) begin
      limit = 16 * ((tones + 3) / 4);
      rate = real'(figure_last_cycle - figure_first_cycle) / real'(tones);
      $display("n234: %0d cycles for the last symbol, %0.3f cycles per tone, bound %0.3f", figure_last_cycle -
               figure_first_cycle, rate, real'(limit) / real'(tones));
      if (figure_last_cycle - figure_first_cycle > limit + 8) begin
        fail($sformatf("last symbol took %0d cycles, more than %0d", figure_last_cycle - figure_first_cycle, limit));
      end
    end
  endtask

  task automatic test_idle();
    ports_closed = 1'b1;
    wait_register(ADDRESS_STATUS, STATUS_READY | STATUS_IDLE, ~STATUS_RESET_SEEN);
    apb_expect(ADDRESS_PACKETS, 32'h0, '1, 1'b0);
    wait_cycles(8);
    quiet_value = {hest_ready, rx_ready, llr_valid, llr_data, apb_pready, apb_pslverr, apb_prdata};
    quiet_check = 1'b1;
    wait_cycles(4000);
    quiet_check = 1'b0;
    if (llr_ignored != 0) fail("soft-bit beats in an idle run");
    apb_expect(ADDRESS_STATUS, STATUS_READY | STATUS_IDLE, ~STATUS_RESET_SEEN, 1'b0);
    $display("idle: 4000 cycles with no output");
  endtask

  // Traffic settings change every 300 cycles until the stream is done.
  task automatic test_backpressure();
    int hest_gaps[4] = '{0, 20, 60, 90};
    int rx_gaps[4] = '{0, 40, 75, 95};
    int llr_stalls[6] = '{0, 10, 40, 70, 90, 99};
    bit done;
    string name;
    if (!$value$plusargs("case=%s", name)) name = "directed";
    done = 1'b0;
    fork
      begin
        run_case(name, 30, 30);
        done = 1'b1;
      end
      while (!done) begin
        hest_gap_percent = hest_gaps[$urandom_range(3)];
        rx_gap_percent = rx_gaps[$urandom_range(3)];
        llr_stall_percent = llr_stalls[$urandom_range(5)];
        wait_cycles(300);
      end
    join
    llr_stall_percent = 0;
  endtask

  task automatic test_backtoback();
    load_case("backtoback");
    if (packet_count < 3) begin
      fail("the backtoback case needs three packets");
      stop_run();
    end
    llr_block = 1'b1;
    start_streams(0, 0, 1'b1);
    push_packet(0, 1'b0);
    push_packet(1, 1'b0);

    // first packet held inside by llr_ready
    wait (llr_valid);
    wait_cycles(100);
    if (llr_next != 0) fail("soft-bit beat accepted while llr_ready was low");
    wait_register(ADDRESS_STATUS, STATUS_READY | STATUS_SLOTS, STATUS_READY | STATUS_SLOTS | STATUS_IDLE);
    push_packet(2, 1'b1);

    // third push once the first packet has left
    // From here llr_ready is high in one cycle of ten, so the lanes run out of credit and stop after nearly
    // every beat they send.
    llr_block = 1'b0;
    llr_stall_percent = 90;
    wait (packets_done >= 1);
    wait_slot_free();
    push_packet(2, 1'b0);
    wait_stream_done();
    llr_stall_percent = 0;
    wait_register(ADDRESS_PACKETS, packet_count, 32'hFFFF);
    $display("backtoback: %0d packets, %0d soft-bit beats checked", packet_count, llr_next);
  endtask

  task automatic test_errors();
    int error_tones;
    load_case("errors");

    // estimates and vectors wait for the descriptor
    start_streams(0, 0, 1'b1);
    ports_closed = 1'b1;
    wait_cycles(300);
    if (hest_next != 0 || rx_next != 0) fail("beats accepted before the first push");
    push_all_packets(0);
    wait_stream_done();

    error_tones = 0;
    for (int beat = 0; beat < llr_total; beat++) begin
      if (llr_mem[beat][62] && llr_mem[beat][60]) error_tones++;
    end
    wait_register(ADDRESS_INDEX_ERRORS, index_errors_expected, 32'hFFFF);
    wait_register(ADDRESS_EOP_ERRORS, eop_errors_expected, 32'hFFFF);
    wait_register(ADDRESS_PACKETS, packet_count, 32'hFFFF);
    $display("errors: %0d packets, %0d error tones, %0d soft-bit beats checked, INDEX_ERRORS %0d, EOP_ERRORS %0d",
             packet_count, error_tones, llr_next, index_errors_expected, eop_errors_expected);
  endtask

  // Each sequence pushes its first two packets at once and its third as soon as the first one's slot is free,
  // with both sources offering a beat in every cycle and llr_ready high.
  task automatic test_stale();
    logic [31:0] index_errors_before;
    logic [31:0] packets_before;
    bit error;
    bit packets_error;
    apb_read(ADDRESS_INDEX_ERRORS, index_errors_before, error);
    apb_read(ADDRESS_PACKETS, packets_before, packets_error);
    if (error || packets_error) fail("INDEX_ERRORS or PACKETS read with pslverr");
    load_case("stale");
    if (packet_count != 6) begin
      fail("the stale case needs two sequences of three packets");
      stop_run();
    end
    start_streams(0, 0, 1'b1);
    for (int first = 0; first < packet_count; first += 3) begin
      if (first > 0) begin
        wait (packets_done >= first);
        wait_register(ADDRESS_STATUS, STATUS_READY, STATUS_READY | STATUS_SLOTS);
      end
      push_packet(first, 1'b0);
      push_packet(first + 1, 1'b0);
      push_when_free(first + 2);
    end
    wait_stream_done();
    wait_register(ADDRESS_INDEX_ERRORS, index_errors_before + index_errors_expected, 32'hFFFF);
    wait_register(ADDRESS_PACKETS, packets_before + packet_count, 32'hFFFF);
    $display("stale: %0d packets, %0d soft-bit beats checked", packet_count, llr_next);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    int sweep_steps;
    load_case("workload");
    start_streams(0, 0, 1'b0);
    push_all_packets(0);
    wait_cycles(3000);
    expect_traffic("before rst_n");

    // core reset alone, APB accesses during it
    @(negedge clk);
    assert_core_reset();
    wait_ns(100.0);
    apb_expect(ADDRESS_TONES, desc_mem[0], '1, 1'b0);
    apb_expect(ADDRESS_SYMBOLS, desc_mem[1], '1, 1'b0);
    apb_expect(ADDRESS_FORMAT, desc_mem[2], '1, 1'b0);
    apb_read(ADDRESS_STATUS, data, error);
    if (data[0] || data[4:2] != 3'b000 || data[31:5] != 0 || (!error && !data[1])) begin
      fail($sformatf("STATUS during core reset reads %08h pslverr %0b", data, error));
    end
    apb_expect(ADDRESS_PACKETS, 32'h0, '1, 1'b1);
    apb_write(ADDRESS_PUSH, 32'h1, 1'b1);
    wait_ns(50.0);
    @(negedge clk);
    release_core_reset();
    stop_streams();

    // registers kept, reset recorded
    apb_expect(ADDRESS_TONES, desc_mem[0], '1, 1'b0);
    wait_core_ready();
    wait_register(ADDRESS_STATUS, STATUS_READY | STATUS_RESET_SEEN, STATUS_READY | STATUS_RESET_SEEN | STATUS_SLOTS);
    apb_write(ADDRESS_STATUS, STATUS_RESET_SEEN, 1'b0);
    apb_expect(ADDRESS_STATUS, STATUS_READY, STATUS_READY | STATUS_RESET_SEEN, 1'b0);

    // core reset in every clk cycle of a push
    load_case("small");
    sweep_steps = int'((push_time + 30.0) / clk_period) + 1;
    sweep_reset_over_push(1'b1, 1'b0, clk_period, sweep_steps);

    // a clean packet, its first beats offered before ready rises
    start_streams(0, 0, 1'b1);
    push_all_packets(0);
    wait_stream_done();
    wait_register(ADDRESS_PACKETS, packet_count, 32'hFFFF);
    $display("reset_core: small packet after reset, %0d soft-bit beats checked", llr_next);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    int llr_before;
    int hest_before;
    int rx_before;
    string name;
    if (!$value$plusargs("case=%s", name)) name = "n234";
    load_case(name);
    if (packet_count > 2) begin
      fail("the case for reset_apb must fit both slots");
      stop_run();
    end
    start_streams(0, 0, 1'b0);
    push_all_packets(0);
    wait_cycles(1500);
    expect_traffic("before presetn");

    // APB reset alone, core running on
    @(negedge pclk);
    presetn = 1'b0;
    llr_before = llr_next;
    hest_before = hest_next;
    rx_before = rx_next;
    wait_ns(200.0);
    if (llr_next == llr_before && hest_next == hest_before && rx_next == rx_before) begin
      fail("no traffic while presetn was low");
    end

    // access in the first pclk cycle after release
    @(negedge pclk);
    presetn = 1'b1;
    apb_transfer(1'b1, ADDRESS_TONES, 32'h0AB, 1'b1, data, error, aborted);
    if (error || aborted) fail("write in the first pclk cycle after presetn failed");
    apb_expect(ADDRESS_TONES, 32'h0AB, '1, 1'b0);
    apb_expect(ADDRESS_ID, ID_VALUE, '1, 1'b0);
    apb_expect(ADDRESS_SYMBOLS, 32'h1, '1, 1'b0);
    apb_expect(ADDRESS_FORMAT, 32'h0, '1, 1'b0);
    wait_register(ADDRESS_STATUS, STATUS_READY, STATUS_READY | STATUS_RESET_SEEN);
    wait_stream_done();
    stop_streams();
    $display("reset_apb: packet completed across presetn, %0d soft-bit beats checked", llr_next);

    // APB reset in every pclk half-cycle of a push
    load_case("small");
    sweep_reset_over_push(1'b0, 1'b1, PCLK_PERIOD / 2.0, int'(2.0 * (push_time + 30.0) / PCLK_PERIOD) + 1);
  endtask

  task automatic test_reset_both();
    int start_cycle;
    real phase;
    load_case("workload");
    start_streams(0, 0, 1'b0);
    push_all_packets(0);
    start_cycle = $urandom_range(6000, 500);
    phase = real'($urandom_range(999)) / 1000.0 * clk_period;
    wait_cycles(start_cycle);
    wait_ns(phase);
    expect_traffic("before both resets");

    // both resets at the minimum length
    assert_core_reset();
    presetn = 1'b0;
    wait_ns(RESET_LENGTH);
    release_core_reset();
    presetn = 1'b1;
    stop_streams();
    $display("reset_both: resets at cycle %0d plus %0.3f ns", start_cycle, phase);

    apb_expect(ADDRESS_ID, ID_VALUE, '1, 1'b0);
    apb_expect(ADDRESS_TONES, 32'h1, '1, 1'b0);
    apb_expect(ADDRESS_SYMBOLS, 32'h1, '1, 1'b0);
    apb_expect(ADDRESS_FORMAT, 32'h0, '1, 1'b0);
    wait_core_ready();
    wait_register(ADDRESS_STATUS, STATUS_READY, STATUS_READY | STATUS_SLOTS);

    // both resets in every clk cycle of a push
    load_case("small");
    sweep_reset_over_push(1'b1, 1'b1, clk_period, int'((push_time + 30.0) / clk_period) + 1);

    start_streams(0, 0, 1'b1);
    push_all_packets(0);
    wait_stream_done();
    wait_register(ADDRESS_PACKETS, packet_count, 32'hFFFF);
    $display("reset_both: small packet after reset, %0d soft-bit beats checked", llr_next);
  endtask

  task automatic test_apb();
    logic [11:0] read_only[4] = '{ADDRESS_ID, ADDRESS_INDEX_ERRORS, ADDRESS_EOP_ERRORS, ADDRESS_PACKETS};
    logic [31:0] read_only_value[4] = '{ID_VALUE, 32'h0, 32'h0, 32'h0};
    logic [11:0] unmapped[6] = '{12'h024, 12'h028, 12'h0FC, 12'h100, 12'h808, 12'hFFC};
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0800};
    logic [31:0] widest_format;

    // reset values
    ports_closed = 1'b1;
    apb_expect(ADDRESS_ID, ID_VALUE, '1, 1'b0);
    wait_register(ADDRESS_STATUS, STATUS_READY | STATUS_IDLE, ~STATUS_RESET_SEEN);
    apb_expect(ADDRESS_TONES, 32'h1, '1, 1'b0);
    apb_expect(ADDRESS_SYMBOLS, 32'h1, '1, 1'b0);
    apb_expect(ADDRESS_FORMAT, 32'h0, '1, 1'b0);
    apb_expect(ADDRESS_INDEX_ERRORS, 32'h0, '1, 1'b0);
    apb_expect(ADDRESS_EOP_ERRORS, 32'h0, '1, 1'b0);
    apb_expect(ADDRESS_PACKETS, 32'h0, '1, 1'b0);
    apb_write(ADDRESS_STATUS, '1, 1'b0);
    apb_expect(ADDRESS_STATUS, STATUS_READY | STATUS_IDLE, '1, 1'b0);

    // read and write, reserved bits read as 0
    foreach (patterns[i]) begin
      apb_write(ADDRESS_TONES, patterns[i], 1'b0);
      apb_write(ADDRESS_SYMBOLS, ~patterns[i], 1'b0);
      apb_write(ADDRESS_FORMAT, patterns[i] ^ 32'h0F0F_0F0F, 1'b0);
      apb_expect(ADDRESS_TONES, patterns[i] & TONES_MASK, '1, 1'b0);
      apb_expect(ADDRESS_SYMBOLS, ~patterns[i] & SYMBOLS_MASK, '1, 1'b0);
      apb_expect(ADDRESS_FORMAT, (patterns[i] ^ 32'h0F0F_0F0F) & FORMAT_MASK, '1, 1'b0);
    end

    // read-only and unmapped addresses
    foreach (read_only[i]) begin
      apb_write(read_only[i], '1, 1'b1);
      apb_expect(read_only[i], read_only_value[i], '1, 1'b0);
    end
    apb_write(ADDRESS_TONES, 32'h123, 1'b0);
    apb_write(ADDRESS_SYMBOLS, 32'h4567, 1'b0);
    apb_write(ADDRESS_FORMAT, 32'h0246_8ACE, 1'b0);
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], '1, 1'b1);
      apb_expect(unmapped[i], 32'h0, '1, 1'b1);
    end
    apb_expect(ADDRESS_TONES, 32'h123, '1, 1'b0);
    apb_expect(ADDRESS_SYMBOLS, 32'h4567, '1, 1'b0);
    apb_expect(ADDRESS_FORMAT, 32'h0246_8ACE, '1, 1'b0);

    // pushes with a field out of range
    widest_format = 32'h3;
    for (int stream = 0; stream < 4; stream++) begin
      widest_format |= (32'd5 << (7 * stream + 2)) | (32'd15 << (7 * stream + 5));
    end
    apb_write(ADDRESS_SYMBOLS, 32'h1, 1'b0);
    apb_write(ADDRESS_FORMAT, widest_format, 1'b0);
    foreach (patterns[i]) begin
      logic [31:0] bad_tones[3] = '{32'd0, 32'd2049, 32'd4095};
      if (i < 3) begin
        apb_write(ADDRESS_TONES, bad_tones[i], 1'b0);
        apb_write(ADDRESS_PUSH, 32'h1, 1'b1);
      end
    end
    apb_write(ADDRESS_TONES, 32'd16, 1'b0);
    apb_write(ADDRESS_SYMBOLS, 32'h0, 1'b0);
    apb_write(ADDRESS_PUSH, 32'h1, 1'b1);
    apb_write(ADDRESS_SYMBOLS, 32'h1, 1'b0);
    apb_write(ADDRESS_FORMAT, (widest_format & ~32'h1C) | (32'd6 << 2), 1'b0);
    apb_write(ADDRESS_PUSH, 32'h1, 1'b1);
    apb_write(ADDRESS_FORMAT, widest_format | (32'd7 << 23), 1'b0);
    apb_write(ADDRESS_PUSH, 32'h1, 1'b1);
    wait_cycles(300);
    apb_expect(ADDRESS_STATUS, STATUS_READY | STATUS_IDLE, '1, 1'b0);

    // both slots full with the widest valid descriptor
    apb_write(ADDRESS_TONES, 32'd2048, 1'b0);
    apb_write(ADDRESS_SYMBOLS, 32'hFFFF, 1'b0);
    apb_write(ADDRESS_FORMAT, widest_format, 1'b0);
    ports_closed = 1'b0;
    apb_write(ADDRESS_PUSH, 32'h1, 1'b0);
    apb_write(ADDRESS_PUSH, 32'h1, 1'b0);
    wait_register(ADDRESS_STATUS, STATUS_READY | STATUS_SLOTS, STATUS_READY | STATUS_SLOTS | STATUS_RESET_SEEN);
    apb_write(ADDRESS_PUSH, 32'h1, 1'b1);

    // a core reset empties both slots
    @(negedge clk);
    assert_core_reset();
    wait_ns(RESET_LENGTH);
    release_core_reset();
    wait_core_ready();
    wait_register(ADDRESS_STATUS, STATUS_READY | STATUS_RESET_SEEN, '1 & ~STATUS_IDLE);
    apb_write(ADDRESS_STATUS, STATUS_RESET_SEEN, 1'b0);

    // two packets through both slots
    load_case("small");
    repeat_case();
    push_packet(0, 1'b0);
    push_packet(1, 1'b0);
    wait_register(ADDRESS_STATUS, STATUS_READY | STATUS_SLOTS, STATUS_READY | STATUS_SLOTS | STATUS_RESET_SEEN);
    start_streams(0, 0, 1'b1);
    wait_stream_done();
    wait_register(ADDRESS_PACKETS, 32'd2, '1);
    wait_register(ADDRESS_STATUS, STATUS_READY | STATUS_IDLE, '1);
    apb_expect(ADDRESS_INDEX_ERRORS, 32'h0, '1, 1'b0);
    apb_expect(ADDRESS_EOP_ERRORS, 32'h0, '1, 1'b0);
    $display("apb: register map checked, two packets through both slots");
  endtask

  // MAIN SEQUENCE
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_directory)) case_directory = "tests/cases";
    void'($urandom(seed));

    // bench state, also set here because gate-level runs start from random values
    failures = 0;
    cycle = 0;
    hest_enable = 1'b0;
    hest_next = 0;
    hest_end = 0;
    hest_allowed = 0;
    hest_gap_percent = 0;
    hest_probe = 0;
    rx_enable = 1'b0;
    rx_next = 0;
    rx_end = 0;
    rx_allowed = 0;
    rx_gap_percent = 0;
    rx_probe = 0;
    llr_check = 1'b0;
    llr_next = 0;
    llr_end = 0;
    llr_ignored = 0;
    llr_stall_percent = 0;
    llr_block = 1'b0;
    llr_held_valid = 1'b0;
    llr_held_data = '0;
    tones_done = 0;
    packet_tones_done = 0;
    packets_done = 0;
    figure_first_tone = -1;
    figure_last_tone = -1;
    figure_first_cycle = 0;
    figure_last_cycle = 0;
    core_reset_watch = 1'b0;
    core_reset_fall = 0.0;
    core_reset_edges = 0;
    core_reset_clear = 0.0;
    ports_closed = 1'b0;
    quiet_check = 1'b0;
    quiet_value = '0;
    x_check = 1'b0;
    push_time = 60.0;
    transfer_time = 0.0;
    transfer_end = 0.0;
    packet_count = 0;

    watchdog_ns = test_name == "workload" || test_name == "reset_apb" ? 150000.0 : 80000.0;
    fork
      begin
        wait (failures >= 40);
        stop_run();
      end
      begin
        wait_ns(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        report_state();
        stop_run();
      end
    join_none

    power_on_reset();
    case (test_name)
      "directed": begin
        run_case("directed", 0, 0);
        run_case("weak", 0, 0);
      end
      "workload": test_workload();
      "n234": test_n234();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "backtoback": test_backtoback();
      "errors": begin
        test_errors();
        test_stale();
      end
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    stop_run();
  end

endmodule
