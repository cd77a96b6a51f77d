// APB register file in the pclk domain, with the push and status handshakes towards the core.
module apb_registers (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // push handshake
  output logic        push_req,
  output logic [58:0] push_data,     // {beats less one, format, symbols less one, tones less one}
  input  logic        push_ack,      // clk domain
  input  logic        push_accepted, // clk domain, stable from push_ack's rise until push_req falls

  // status handshake
  output logic        status_req,
  input  logic        status_ack,    // clk domain
  input  logic [50:0] status_data,   // clk domain, stable from status_ack's rise until status_req falls

  input  logic        core_ready     // clk domain
);

  // RESET
  logic reset_n;

  reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // SYNCHRONIZERS
  // These three are not reset, so that an APB reset alone neither fakes a core reset nor
  // loses sight of an acknowledge that is still high.
  logic ready_sync;
  logic push_ack_sync;
  logic status_ack_sync;

  sync_2ff u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_2ff u_push_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (push_ack),
    .q     (push_ack_sync)
  );

  sync_2ff u_status_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // PORT REGISTERS
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    paddr_q   <= apb_paddr;
    pwdata_q  <= apb_pwdata;
  end

  // DECODE
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h001;
  localparam logic [9:0] ADDRESS_TONES        = 10'h002;
  localparam logic [9:0] ADDRESS_SYMBOLS      = 10'h003;
  localparam logic [9:0] ADDRESS_FORMAT       = 10'h004;
  localparam logic [9:0] ADDRESS_PUSH         = 10'h005;
  localparam logic [9:0] ADDRESS_INDEX_ERRORS = 10'h006;
  localparam logic [9:0] ADDRESS_EOP_ERRORS   = 10'h007;
  localparam logic [9:0] ADDRESS_PACKETS      = 10'h008;

  logic       access;
  logic       aligned;
  logic       hit_id;
  logic       hit_status;
  logic       hit_tones;
  logic       hit_symbols;
  logic       hit_format;
  logic       hit_push;
  logic       hit_copy;
  logic       mapped;
  logic       read_only;

  assign access      = psel_q && penable_q;
  assign aligned     = (paddr_q[1:0] == 2'd0);
  assign hit_id      = aligned && (paddr_q[11:2] == ADDRESS_ID);
  assign hit_status  = aligned && (paddr_q[11:2] == ADDRESS_STATUS);
  assign hit_tones   = aligned && (paddr_q[11:2] == ADDRESS_TONES);
  assign hit_symbols = aligned && (paddr_q[11:2] == ADDRESS_SYMBOLS);
  assign hit_format  = aligned && (paddr_q[11:2] == ADDRESS_FORMAT);
  assign hit_push    = aligned && (paddr_q[11:2] == ADDRESS_PUSH);
  assign hit_copy    = aligned && ((paddr_q[11:2] == ADDRESS_INDEX_ERRORS) || (paddr_q[11:2] == ADDRESS_EOP_ERRORS) || (paddr_q[11:2] == ADDRESS_PACKETS));
  assign mapped      = hit_id || hit_status || hit_tones || hit_symbols || hit_format || hit_push || hit_copy;
  assign read_only   = hit_id || hit_copy;

  // REGISTERS
  logic [11:0] tones;
  logic [15:0] symbols;
  logic [29:0] format;
  logic        reset_seen;

  // CORE COPIES
  logic [15:0] index_errors_copy;
  logic [15:0] eop_errors_copy;
  logic [15:0] packets_copy;
  logic [1:0]  slots_copy;
  logic        idle_copy;

  // DESCRIPTOR CHECK
  logic [2:0] modulation [4];
  logic [3:0] stream_used;
  logic [3:0] stream_bad;
  logic [3:0] stream_bits [4];
  logic [5:0] tone_bits;
  logic [1:0] beats_less_one;
  logic       fields_bad;

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    assign modulation[stream]  = format[7*stream+4:7*stream+2];
    assign stream_used[stream] = (format[1:0] >= stream);
    assign stream_bad[stream]  = stream_used[stream] && (modulation[stream] > 3'd5);
    assign stream_bits[stream] = !stream_used[stream] ? 4'd0 : (modulation[stream] == 3'd0) ? 4'd1 : {modulation[stream], 1'b0};
  end

  assign tone_bits      = 6'(stream_bits[0]) + 6'(stream_bits[1]) + 6'(stream_bits[2]) + 6'(stream_bits[3]);
  assign beats_less_one = (tone_bits > 6'd30) ? 2'd3 : (tone_bits > 6'd20) ? 2'd2 : (tone_bits > 6'd10) ? 2'd1 : 2'd0;
  assign fields_bad     = (tones == 12'd0) || (tones > 12'd2048) || (symbols == 16'd0) || (|stream_bad);

  // READ DATA
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = 32'd0;
    read_error = !mapped;
    if (hit_id) begin
      read_value = 32'h5047_4D44;
    end
    if (hit_status) begin
      read_value = {27'd0, idle_copy && ready_sync, slots_copy & {2{ready_sync}}, reset_seen, ready_sync};
      read_error = 1'b0;
    end
    if (hit_tones) begin
      read_value = {20'd0, tones};
    end
    if (hit_symbols) begin
      read_value = {16'd0, symbols};
    end
    if (hit_format) begin
      read_value = {2'd0, format};
    end
    if (hit_copy) begin
      read_error = !ready_sync;
      if (ready_sync && (paddr_q[11:2] == ADDRESS_INDEX_ERRORS)) begin
        read_value = {16'd0, index_errors_copy};
      end
      if (ready_sync && (paddr_q[11:2] == ADDRESS_EOP_ERRORS)) begin
        read_value = {16'd0, eop_errors_copy};
      end
      if (ready_sync && (paddr_q[11:2] == ADDRESS_PACKETS)) begin
        read_value = {16'd0, packets_copy};
      end
    end
  end

  // TRANSFER STATE
  typedef enum logic [1:0] {
    IDLE,
    PUSH,
    RESPOND,
    SKIP
  } state_t;

  state_t state;
  logic   respond;
  logic   respond_error;
  logic   push_start;
  logic   push_done;
  logic   push_dropped;
  logic   write_status;
  logic   write_register;

  // A push waits in IDLE while the previous handshake is still returning to zero.
  assign push_start     = (state == IDLE) && access && pwrite_q && hit_push && ready_sync && !fields_bad && !push_req && !push_ack_sync;
  assign push_done      = (state == PUSH) && push_ack_sync;
  assign push_dropped   = (state == PUSH) && !push_ack_sync && !ready_sync;
  assign write_register = (state == IDLE) && access && pwrite_q;
  assign write_status   = write_register && hit_status;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    if ((state == IDLE) && access) begin
      if (!pwrite_q) begin
        respond       = 1'b1;
        respond_error = read_error;
      end else if (hit_push) begin
        respond       = !ready_sync || fields_bad;
        respond_error = 1'b1;
      end else begin
        respond       = 1'b1;
        respond_error = !mapped || read_only;
      end
    end
    // The core holds push_accepted through its own reset, which clears the slot all the same.
    // A push answered once the core is seen not ready therefore fails.
    if (push_done) begin
      respond       = 1'b1;
      respond_error = !push_accepted || !ready_sync;
    end
    if (push_dropped) begin
      respond       = 1'b1;
      respond_error = 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state       <= IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      push_req    <= 1'b0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && respond_error;
      case (state)
        IDLE: begin
          if (respond) begin
            state <= RESPOND;
          end else if (push_start) begin
            state    <= PUSH;
            push_req <= 1'b1;
          end
        end
        PUSH: begin
          if (respond) begin
            state    <= RESPOND;
            push_req <= 1'b0;
          end
        end
        RESPOND: begin
          state <= SKIP;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (respond) begin
      apb_prdata <= ((state == IDLE) && !pwrite_q) ? read_value : 32'd0;
    end
  end

  // Not reset: an APB reset during a push must leave the descriptor that the core may be taking.
  always_ff @(posedge pclk) begin
    if (push_start) begin
      push_data <= {beats_less_one, format, symbols - 16'd1, 11'(tones - 12'd1)};
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      tones   <= 12'd1;
      symbols <= 16'd1;
      format  <= 30'd0;
    end else if (write_register) begin
      if (hit_tones) begin
        tones <= pwdata_q[11:0];
      end
      if (hit_symbols) begin
        symbols <= pwdata_q[15:0];
      end
      if (hit_format) begin
        format <= pwdata_q[29:0];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      reset_seen <= 1'b0;
    end else if (!ready_sync) begin
      reset_seen <= 1'b1;
    end else if (write_status && pwdata_q[1]) begin
      reset_seen <= 1'b0;
    end
  end

  // STATUS HANDSHAKE
  // A new copy is requested 16 pclk periods after the last one arrived, about every 220 ns.
  logic [3:0] pause_count;
  logic       status_arrived;

  assign status_arrived = status_req && status_ack_sync;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      status_req  <= 1'b0;
      pause_count <= 4'd0;
    end else begin
      if (status_arrived) begin
        status_req  <= 1'b0;
        pause_count <= 4'd15;
      end else if (!status_req && !status_ack_sync) begin
        if (pause_count == 4'd0) begin
          status_req <= 1'b1;
        end else begin
          pause_count <= pause_count - 4'd1;
        end
      end
    end
  end

  // A core reset clears the copies to the core's own reset state, so that nothing from
  // before the reset is read after it.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      index_errors_copy <= 16'd0;
      eop_errors_copy   <= 16'd0;
      packets_copy      <= 16'd0;
      slots_copy        <= 2'd0;
      idle_copy         <= 1'b0;
    end else if (!ready_sync) begin
      index_errors_copy <= 16'd0;
      eop_errors_copy   <= 16'd0;
      packets_copy      <= 16'd0;
      slots_copy        <= 2'd0;
      idle_copy         <= 1'b1;
    end else if (status_arrived) begin
      index_errors_copy <= status_data[15:0];
      eop_errors_copy   <= status_data[31:16];
      packets_copy      <= status_data[47:32];
      slots_copy        <= status_data[49:48];
      idle_copy         <= status_data[50];
    end
  end

endmodule
