`timescale 1ns/1ps
module handshake_tb;

  // SWEEP
  localparam real CLK_HIGH = 0.470;
  localparam real CLK_LOW = 0.471;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real RESET_LENGTH = 40.0;
  localparam real STEP = 0.1;
  localparam int  POSITIONS = 300;
  localparam int  SHOWN = 4;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TONES = 12'h008;
  localparam logic [11:0] ADDRESS_SYMBOLS = 12'h00C;
  localparam logic [11:0] ADDRESS_FORMAT = 12'h010;
  localparam logic [11:0] ADDRESS_PUSH = 12'h014;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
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

  // PORTS
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         hest_ready;
  logic         rx_ready;
  logic         llr_valid;
  logic [63:0]  llr_data;
  logic [23:0]  scan_out;

  pregel_demod dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hest_valid  (1'b0),
    .hest_ready  (hest_ready),
    .hest_data   (128'd0),
    .rx_valid    (1'b0),
    .rx_ready    (rx_ready),
    .rx_data     (128'd0),
    .llr_valid   (llr_valid),
    .llr_ready   (1'b1),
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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (at %0.3f ns)", what, $realtime);
    end
  endtask

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // STABILITY MONITOR
  // push_accepted and status_data may change at the edge at which their acknowledge rises, and then not until
  // the pclk side has dropped its request. A change in the time step of the request's fall is not sampled, so
  // each change is judged 1 ps later.
  bit    watching = 1'b0;
  string sweep_name;
  int    position;
  int    shown;

  bit  push_open = 1'b0;
  real push_opened;
  real push_closed = -1.0;
  bit  status_open = 1'b0;
  real status_opened;
  real status_closed = -1.0;
  int  status_arrivals = 0;

  bit  push_changed;
  bit  status_changed;
  bit  push_reached;
  bit  status_reached;

  function automatic void show_change(input string word, input string request, input real opened);
    if (shown < SHOWN) begin
      $display("- %s position %0d (rst_n falls %0.1f ns after the acknowledge): %s changed %0.3f ns after the acknowledge rose, %s still high",
               sweep_name, position, position * STEP, word, $realtime - opened, request);
    end
    shown++;
  endfunction

  always @(posedge dut.u_core_control.push_ack) begin
    if (!push_open) begin
      push_open = 1'b1;
      push_opened = $realtime;
    end
  end

  always @(negedge dut.u_apb.push_req) begin
    push_open = 1'b0;
    push_closed = $realtime;
  end

  always @(dut.u_core_control.push_accepted) begin
    real changed;
    changed = $realtime;
    if (watching && push_open && changed > push_opened) begin
      #0.001;
      if (push_open || push_closed != changed) begin
        if (!push_changed) show_change("push_accepted", "push_req", push_opened);
        push_changed = 1'b1;
      end
    end
  end

  always @(posedge dut.u_core_control.status_ack) begin
    if (!status_open) begin
      status_open = 1'b1;
      status_opened = $realtime;
    end
  end

  always @(negedge dut.u_apb.status_req) begin
    status_open = 1'b0;
    status_closed = $realtime;
    status_arrivals++;
  end

  always @(dut.u_core_control.status_data) begin
    real changed;
    changed = $realtime;
    if (watching && status_open && changed > status_opened) begin
      #0.001;
      if (status_open || status_closed != changed) begin
        if (!status_changed) show_change("status_data", "status_req", status_opened);
        status_changed = 1'b1;
      end
    end
  end

  // The sweep counts the positions in which the core's own reset began inside a window.
  always @(negedge dut.u_core_reset.reset_core_n) begin
    if (watching && push_open) push_reached = 1'b1;
    if (watching && status_open) status_reached = 1'b1;
  end

  // APB MASTER
  // Inputs change on the falling edge of pclk and outputs are sampled on the rising edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 1000) begin
        check(1'b0, $sformatf("APB transfer to 0x%03h completes", address));
        finish_run();
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    bit error;
    for (int poll = 0; poll < 100; poll++) begin
      apb_transfer(1'b0, ADDRESS_STATUS, '0, status, error);
      if (!error && status[0]) return;
    end
    check(1'b0, "STATUS[0] set after a core reset");
    finish_run();
  endtask

  // The status handshake must run again after each reset.
  task automatic wait_status_arrival();
    int arrivals;
    arrivals = status_arrivals;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge pclk);
      if (status_arrivals > arrivals) return;
    end
    check(1'b0, $sformatf("status handshake completes after the reset of %s position %0d", sweep_name, position));
    finish_run();
  endtask

  task automatic core_reset_after(input real delay);
    #(delay);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  // SWEEP
  // rst_n falls alone 0.0 to 29.9 ns after the acknowledge rises. The status sweep first pushes a descriptor,
  // so that the snapshot holds a slot bit that the core reset clears.
  task automatic sweep(input bit status_side);
    logic [31:0] data;
    bit error;
    int failures;
    int push_failures;
    int status_failures;
    int reached;
    sweep_name = status_side ? "status" : "push";
    shown = 0;
    failures = 0;
    push_failures = 0;
    status_failures = 0;
    reached = 0;
    for (position = 0; position < POSITIONS; position++) begin
      wait_core_ready();
      push_changed = 1'b0;
      status_changed = 1'b0;
      push_reached = 1'b0;
      status_reached = 1'b0;
      if (status_side) begin
        apb_transfer(1'b1, ADDRESS_PUSH, 32'h1, data, error);
        if (error) begin
          check(1'b0, $sformatf("push before status position %0d accepted", position));
          finish_run();
        end
        @(posedge dut.u_core_control.status_ack);
        core_reset_after(position * STEP);
      end else begin
        fork
          apb_transfer(1'b1, ADDRESS_PUSH, 32'h1, data, error);
          begin
            @(posedge dut.u_core_control.push_ack);
            core_reset_after(position * STEP);
          end
        join
      end
      wait_core_ready();
      wait_status_arrival();
      if (push_changed || status_changed) failures++;
      if (push_changed) push_failures++;
      if (status_changed) status_failures++;
      if (status_side ? status_reached : push_reached) reached++;
    end
    $display("%s: %0d positions, core reset inside the %s window in %0d, %0d failed (push_accepted changed in %0d, status_data in %0d)",
             sweep_name, POSITIONS, sweep_name, reached, failures, push_failures, status_failures);
    check(reached > 0, $sformatf("%s sweep resets the core inside the window", sweep_name));
    check(failures == 0, $sformatf("%s sweep: push_accepted and status_data stable in every window, %0d of %0d positions failed",
                                   sweep_name, failures, POSITIONS));
  endtask

  // TEST SEQUENCE
  logic [31:0] data;
  bit          error;

  initial begin
    #50.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_ready();
    apb_transfer(1'b1, ADDRESS_TONES, 32'd16, data, error);
    apb_transfer(1'b1, ADDRESS_SYMBOLS, 32'd1, data, error);
    apb_transfer(1'b1, ADDRESS_FORMAT, 32'd0, data, error);
    watching = 1'b1;
    sweep(1'b0);
    sweep(1'b1);
    finish_run();
  end

  initial begin
    #1000000.0;
    check(1'b0, "watchdog");
    finish_run();
  end

endmodule
