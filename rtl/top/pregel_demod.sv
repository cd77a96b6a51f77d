// Pregel-DEMOD top level: symbol buffer, dispatch, merge, registers, resets and clock taps around the five partitions.
module pregel_demod (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         hest_valid,
  output logic         hest_ready,
  input  logic [127:0] hest_data,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [63:0]  llr_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // CLOCK TAPS
  logic       test_enable;
  logic       clk_top;
  logic       clk_qr;
  logic [3:0] clk_lane;
  logic       qr_enable;
  logic [3:0] lane_enable;

  assign test_enable = scan_en | test_mode;

  clock_buffer u_tap_top (
    .clk_in  (clk),
    .clk_out (clk_top)
  );

  clock_gate u_tap_qr (
    .clk_in      (clk),
    .enable      (qr_enable),
    .test_enable (test_enable),
    .clk_out     (clk_qr)
  );

  clock_gate u_tap_lane0 (
    .clk_in      (clk),
    .enable      (lane_enable[0]),
    .test_enable (test_enable),
    .clk_out     (clk_lane[0])
  );

  clock_gate u_tap_lane1 (
    .clk_in      (clk),
    .enable      (lane_enable[1]),
    .test_enable (test_enable),
    .clk_out     (clk_lane[1])
  );

  clock_gate u_tap_lane2 (
    .clk_in      (clk),
    .enable      (lane_enable[2]),
    .test_enable (test_enable),
    .clk_out     (clk_lane[2])
  );

  clock_gate u_tap_lane3 (
    .clk_in      (clk),
    .enable      (lane_enable[3]),
    .test_enable (test_enable),
    .clk_out     (clk_lane[3])
  );

  // GROUP GATES
  logic clk_packet;
  logic clk_factor;
  logic packet_enable;

  clock_gate u_gate_packet (
    .clk_in      (clk_top),
    .enable      (packet_enable),
    .test_enable (test_enable),
    .clk_out     (clk_packet)
  );

  clock_gate u_gate_factor (
    .clk_in      (clk_top),
    .enable      (qr_enable),
    .test_enable (test_enable),
    .clk_out     (clk_factor)
  );

  // RESETS
  logic       reset_sync_n;
  logic       reset_core_n;
  logic       reset_qr_n;
  logic [3:0] reset_lane_n;
  logic       core_ready;

  core_reset u_core_reset (
    .clk          (clk_top),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (reset_sync_n),
    .reset_core_n (reset_core_n),
    .reset_qr_n   (reset_qr_n),
    .reset_lane_n (reset_lane_n),
    .core_ready   (core_ready)
  );

  // APB REGISTERS
  logic        push_req;
  logic [58:0] push_data;
  logic        push_ack;
  logic        push_accepted;
  logic        status_req;
  logic        status_ack;
  logic [50:0] status_data;

  apb_registers u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .push_req      (push_req),
    .push_data     (push_data),
    .push_ack      (push_ack),
    .push_accepted (push_accepted),
    .status_req    (status_req),
    .status_ack    (status_ack),
    .status_data   (status_data),
    .core_ready    (core_ready)
  );

  // DESCRIPTOR SLOTS
  logic             est_finished;
  logic             est_finished_tag;
  logic             rx_finished;
  logic             rx_finished_tag;
  logic             dispatch_finished;
  logic             dispatch_finished_tag;
  logic             llr_finished;
  logic             llr_finished_tag;
  logic [15:0]      index_errors;
  logic [15:0]      eop_errors;
  logic [15:0]      packets;
  logic             core_idle;
  logic [1:0]       slot_valid;
  logic [1:0][10:0] slot_tones_last;
  logic [1:0][15:0] slot_symbols_last;
  logic [1:0][29:0] slot_format;
  logic [1:0][1:0]  slot_beats_last;
  logic [1:0]       est_done;
  logic [1:0]       rx_done;
  logic [1:0]       dispatch_done;

  core_control u_core_control (
    .clk                   (clk_top),
    .reset_core_n          (reset_core_n),
    .core_ready            (core_ready),
    .push_req              (push_req),
    .push_data             (push_data),
    .push_ack              (push_ack),
    .push_accepted         (push_accepted),
    .status_req            (status_req),
    .status_ack            (status_ack),
    .status_data           (status_data),
    .index_errors          (index_errors),
    .eop_errors            (eop_errors),
    .packets               (packets),
    .core_idle             (core_idle),
    .est_finished          (est_finished),
    .est_finished_tag      (est_finished_tag),
    .rx_finished           (rx_finished),
    .rx_finished_tag       (rx_finished_tag),
    .dispatch_finished     (dispatch_finished),
    .dispatch_finished_tag (dispatch_finished_tag),
    .llr_finished          (llr_finished),
    .llr_finished_tag      (llr_finished_tag),
    .slot_valid            (slot_valid),
    .slot_tones_last       (slot_tones_last),
    .slot_symbols_last     (slot_symbols_last),
    .slot_format           (slot_format),
    .slot_beats_last       (slot_beats_last),
    .est_done              (est_done),
    .rx_done               (rx_done),
    .dispatch_done         (dispatch_done)
  );

  // ESTIMATES
  logic         est_valid;
  logic [127:0] est_data;
  logic [10:0]  est_tone;
  logic         est_tag;
  logic         est_credit;
  logic         credits_home;
  logic         factors_drained;
  logic         owner_in_slot;
  logic         owner_tag;
  logic         owner_switch;
  logic         qr_warm;
  logic         est_wanted;
  logic         est_busy;
  logic         qr_tone_sent;
  logic         qr_credit_home;
  logic         factor_active;

  estimate_input u_estimate (
    .clk              (clk_top),
    .clk_packet       (clk_packet),
    .reset_sync_n     (reset_sync_n),
    .reset_core_n     (reset_core_n),
    .core_ready       (core_ready),
    .hest_valid       (hest_valid),
    .hest_data        (hest_data),
    .hest_ready       (hest_ready),
    .est_valid        (est_valid),
    .est_data         (est_data),
    .est_tone         (est_tone),
    .est_tag          (est_tag),
    .est_credit       (est_credit),
    .slot_valid       (slot_valid),
    .slot_tones_last  (slot_tones_last),
    .est_done         (est_done),
    .dispatch_done    (dispatch_done),
    .est_finished     (est_finished),
    .est_finished_tag (est_finished_tag),
    .credits_home     (credits_home),
    .factors_drained  (factors_drained),
    .owner_in_slot    (owner_in_slot),
    .owner_tag        (owner_tag),
    .owner_switch     (owner_switch),
    .qr_warm          (qr_warm),
    .est_wanted       (est_wanted),
    .est_busy         (est_busy),
    .qr_tone_sent     (qr_tone_sent),
    .qr_credit_home   (qr_credit_home),
    .factor_active    (factor_active)
  );

  // QR ENGINE
  logic         fq_valid;
  logic [127:0] fq_data;
  logic [1:0]   fq_column;
  logic [10:0]  fq_tone;
  logic         fq_tag;

  qr_engine u_qr (
    .clk        (clk_qr),
    .rst_n      (reset_qr_n),
    .est_valid  (est_valid),
    .est_data   (est_data),
    .est_tone   (est_tone),
    .est_tag    (est_tag),
    .est_credit (est_credit),
    .fq_valid   (fq_valid),
    .fq_data    (fq_data),
    .fq_column  (fq_column),
    .fq_tone    (fq_tone),
    .fq_tag     (fq_tag),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[23:20] = 4'd0;

  // SYMBOL BUFFER
  logic         phase;
  logic [12:0]  write_pointer;
  logic         writing;
  logic         read_issue;
  logic [11:0]  read_address;
  logic         word_freed;
  logic [116:0] read_data;

  symbol_buffer u_buffer (
    .clk               (clk_top),
    .clk_packet        (clk_packet),
    .reset_sync_n      (reset_sync_n),
    .reset_core_n      (reset_core_n),
    .core_ready        (core_ready),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data[107:0]),
    .rx_ready          (rx_ready),
    .slot_valid        (slot_valid),
    .slot_tones_last   (slot_tones_last),
    .slot_symbols_last (slot_symbols_last),
    .rx_done           (rx_done),
    .rx_finished       (rx_finished),
    .rx_finished_tag   (rx_finished_tag),
    .index_errors      (index_errors),
    .eop_errors        (eop_errors),
    .phase             (phase),
    .write_pointer     (write_pointer),
    .writing           (writing),
    .read_issue        (read_issue),
    .read_address      (read_address),
    .word_freed        (word_freed),
    .read_data         (read_data)
  );

  // DISPATCH
  logic [3:0]       credit_return;
  logic [3:0]       ack_return;
  logic [3:0]       ack_return_tag;
  logic [3:0]       spine_load;
  logic [3:0]       vec_credit_home;
  logic             queue_space;
  logic             queue_push;
  logic [4:0]       queue_entry;

  dispatcher u_dispatch (
    .clk                   (clk_top),
    .reset_core_n          (reset_core_n),
    .phase                 (phase),
    .write_pointer         (write_pointer),
    .writing               (writing),
    .read_issue            (read_issue),
    .read_address          (read_address),
    .read_data             (read_data),
    .word_freed            (word_freed),
    .owner_in_slot         (owner_in_slot),
    .owner_tag             (owner_tag),
    .owner_switch          (owner_switch),
    .vec_credit_return     (credit_return),
    .fac_ack               (ack_return),
    .fac_ack_tag           (ack_return_tag),
    .spine_load            (spine_load),
    .vec_credit_home       (vec_credit_home),
    .credits_home          (credits_home),
    .queue_space           (queue_space),
    .queue_push            (queue_push),
    .queue_entry           (queue_entry),
    .dispatch_finished     (dispatch_finished),
    .dispatch_finished_tag (dispatch_finished_tag)
  );

  logic [3:0]  spine_valid;
  logic [95:0] spine_data;
  logic [8:0]  spine_address;
  logic [29:0] spine_format;

  dispatch_spine u_disp_spine (
    .clk           (clk_top),
    .clk_packet    (clk_packet),
    .reset_core_n  (reset_core_n),
    .spine_load    (spine_load),
    .read_data     (read_data),
    .slot_format   (slot_format),
    .spine_valid   (spine_valid),
    .spine_data    (spine_data),
    .spine_address (spine_address),
    .spine_format  (spine_format)
  );

  // LANES
  logic [3:0]        out_credit_pulse;
  logic [95:0]       lane_vec_data;
  logic [8:0]        lane_vec_addr;
  logic [29:0]       lane_vec_format;
  logic [127:0]      lane_fac_data;
  logic [1:0]        lane_fac_column;
  logic [8:0]        lane_fac_addr;
  logic              lane_fac_tag;
  logic [3:0]        lane_vec_valid;
  logic [3:0]        lane_fac_valid;
  logic [3:0]        lane_out_credit;
  logic [3:0]        lane_out_valid;
  logic [59:0]       lane_out_data [4];
  logic [3:0]        lane_out_last;
  logic [3:0]        lane_vec_credit;
  logic [3:0]        lane_fac_ack;
  logic [3:0]        lane_fac_ack_tag;
  logic [3:0]        return_valid;
  logic [3:0][59:0]  return_data;
  logic [3:0]        return_last;
  logic [3:0]        fac_tone_sent;

  channel_bus u_channel_bus (
    .clk_packet    (clk_packet),
    .clk_factor    (clk_factor),
    .spine_data    (spine_data),
    .spine_address (spine_address),
    .spine_format  (spine_format),
    .fq_data       (fq_data),
    .fq_column     (fq_column),
    .fq_tone       (fq_tone),
    .fq_tag        (fq_tag),
    .vec_data      (lane_vec_data),
    .vec_addr      (lane_vec_addr),
    .vec_format    (lane_vec_format),
    .fac_data      (lane_fac_data),
    .fac_column    (lane_fac_column),
    .fac_addr      (lane_fac_addr),
    .fac_tag       (lane_fac_tag)
  );

  lane_channel #(
    .LANE (2'd0)
  ) u_channel_lane0 (
    .clk              (clk_top),
    .clk_packet       (clk_packet),
    .reset_core_n     (reset_core_n),
    .spine_valid      (spine_valid[0]),
    .fq_valid         (fq_valid),
    .fq_lane          (fq_tone[1:0]),
    .fac_column       (lane_fac_column),
    .out_credit_pulse (out_credit_pulse[0]),
    .vec_valid        (lane_vec_valid[0]),
    .fac_valid        (lane_fac_valid[0]),
    .out_credit       (lane_out_credit[0]),
    .out_valid        (lane_out_valid[0]),
    .out_data         (lane_out_data[0]),
    .out_last         (lane_out_last[0]),
    .vec_credit       (lane_vec_credit[0]),
    .fac_ack          (lane_fac_ack[0]),
    .fac_ack_tag      (lane_fac_ack_tag[0]),
    .return_valid     (return_valid[0]),
    .return_data      (return_data[0]),
    .return_last      (return_last[0]),
    .credit_return    (credit_return[0]),
    .ack_return       (ack_return[0]),
    .ack_return_tag   (ack_return_tag[0]),
    .fac_tone_sent    (fac_tone_sent[0])
  );

  detector_lane u_lane0 (
    .clk         (clk_lane[0]),
    .rst_n       (reset_lane_n[0]),
    .fac_valid   (lane_fac_valid[0]),
    .fac_data    (lane_fac_data),
    .fac_column  (lane_fac_column),
    .fac_addr    (lane_fac_addr),
    .fac_tag     (lane_fac_tag),
    .fac_ack     (lane_fac_ack[0]),
    .fac_ack_tag (lane_fac_ack_tag[0]),
    .vec_valid   (lane_vec_valid[0]),
    .vec_data    (lane_vec_data),
    .vec_addr    (lane_vec_addr),
    .vec_format  (lane_vec_format),
    .vec_credit  (lane_vec_credit[0]),
    .out_valid   (lane_out_valid[0]),
    .out_data    (lane_out_data[0]),
    .out_last    (lane_out_last[0]),
    .out_credit  (lane_out_credit[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  lane_channel #(
    .LANE (2'd1)
  ) u_channel_lane1 (
    .clk              (clk_top),
    .clk_packet       (clk_packet),
    .reset_core_n     (reset_core_n),
    .spine_valid      (spine_valid[1]),
    .fq_valid         (fq_valid),
    .fq_lane          (fq_tone[1:0]),
    .fac_column       (lane_fac_column),
    .out_credit_pulse (out_credit_pulse[1]),
    .vec_valid        (lane_vec_valid[1]),
    .fac_valid        (lane_fac_valid[1]),
    .out_credit       (lane_out_credit[1]),
    .out_valid        (lane_out_valid[1]),
    .out_data         (lane_out_data[1]),
    .out_last         (lane_out_last[1]),
    .vec_credit       (lane_vec_credit[1]),
    .fac_ack          (lane_fac_ack[1]),
    .fac_ack_tag      (lane_fac_ack_tag[1]),
    .return_valid     (return_valid[1]),
    .return_data      (return_data[1]),
    .return_last      (return_last[1]),
    .credit_return    (credit_return[1]),
    .ack_return       (ack_return[1]),
    .ack_return_tag   (ack_return_tag[1]),
    .fac_tone_sent    (fac_tone_sent[1])
  );

  detector_lane u_lane1 (
    .clk         (clk_lane[1]),
    .rst_n       (reset_lane_n[1]),
    .fac_valid   (lane_fac_valid[1]),
    .fac_data    (lane_fac_data),
    .fac_column  (lane_fac_column),
    .fac_addr    (lane_fac_addr),
    .fac_tag     (lane_fac_tag),
    .fac_ack     (lane_fac_ack[1]),
    .fac_ack_tag (lane_fac_ack_tag[1]),
    .vec_valid   (lane_vec_valid[1]),
    .vec_data    (lane_vec_data),
    .vec_addr    (lane_vec_addr),
    .vec_format  (lane_vec_format),
    .vec_credit  (lane_vec_credit[1]),
    .out_valid   (lane_out_valid[1]),
    .out_data    (lane_out_data[1]),
    .out_last    (lane_out_last[1]),
    .out_credit  (lane_out_credit[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  lane_channel #(
    .LANE (2'd2)
  ) u_channel_lane2 (
    .clk              (clk_top),
    .clk_packet       (clk_packet),
    .reset_core_n     (reset_core_n),
    .spine_valid      (spine_valid[2]),
    .fq_valid         (fq_valid),
    .fq_lane          (fq_tone[1:0]),
    .fac_column       (lane_fac_column),
    .out_credit_pulse (out_credit_pulse[2]),
    .vec_valid        (lane_vec_valid[2]),
    .fac_valid        (lane_fac_valid[2]),
    .out_credit       (lane_out_credit[2]),
    .out_valid        (lane_out_valid[2]),
    .out_data         (lane_out_data[2]),
    .out_last         (lane_out_last[2]),
    .vec_credit       (lane_vec_credit[2]),
    .fac_ack          (lane_fac_ack[2]),
    .fac_ack_tag      (lane_fac_ack_tag[2]),
    .return_valid     (return_valid[2]),
    .return_data      (return_data[2]),
    .return_last      (return_last[2]),
    .credit_return    (credit_return[2]),
    .ack_return       (ack_return[2]),
    .ack_return_tag   (ack_return_tag[2]),
    .fac_tone_sent    (fac_tone_sent[2])
  );

  detector_lane u_lane2 (
    .clk         (clk_lane[2]),
    .rst_n       (reset_lane_n[2]),
    .fac_valid   (lane_fac_valid[2]),
    .fac_data    (lane_fac_data),
    .fac_column  (lane_fac_column),
    .fac_addr    (lane_fac_addr),
    .fac_tag     (lane_fac_tag),
    .fac_ack     (lane_fac_ack[2]),
    .fac_ack_tag (lane_fac_ack_tag[2]),
    .vec_valid   (lane_vec_valid[2]),
    .vec_data    (lane_vec_data),
    .vec_addr    (lane_vec_addr),
    .vec_format  (lane_vec_format),
    .vec_credit  (lane_vec_credit[2]),
    .out_valid   (lane_out_valid[2]),
    .out_data    (lane_out_data[2]),
    .out_last    (lane_out_last[2]),
    .out_credit  (lane_out_credit[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  lane_channel #(
    .LANE (2'd3)
  ) u_channel_lane3 (
    .clk              (clk_top),
    .clk_packet       (clk_packet),
    .reset_core_n     (reset_core_n),
    .spine_valid      (spine_valid[3]),
    .fq_valid         (fq_valid),
    .fq_lane          (fq_tone[1:0]),
    .fac_column       (lane_fac_column),
    .out_credit_pulse (out_credit_pulse[3]),
    .vec_valid        (lane_vec_valid[3]),
    .fac_valid        (lane_fac_valid[3]),
    .out_credit       (lane_out_credit[3]),
    .out_valid        (lane_out_valid[3]),
    .out_data         (lane_out_data[3]),
    .out_last         (lane_out_last[3]),
    .vec_credit       (lane_vec_credit[3]),
    .fac_ack          (lane_fac_ack[3]),
    .fac_ack_tag      (lane_fac_ack_tag[3]),
    .return_valid     (return_valid[3]),
    .return_data      (return_data[3]),
    .return_last      (return_last[3]),
    .credit_return    (credit_return[3]),
    .ack_return       (ack_return[3]),
    .ack_return_tag   (ack_return_tag[3]),
    .fac_tone_sent    (fac_tone_sent[3])
  );

  detector_lane u_lane3 (
    .clk         (clk_lane[3]),
    .rst_n       (reset_lane_n[3]),
    .fac_valid   (lane_fac_valid[3]),
    .fac_data    (lane_fac_data),
    .fac_column  (lane_fac_column),
    .fac_addr    (lane_fac_addr),
    .fac_tag     (lane_fac_tag),
    .fac_ack     (lane_fac_ack[3]),
    .fac_ack_tag (lane_fac_ack_tag[3]),
    .vec_valid   (lane_vec_valid[3]),
    .vec_data    (lane_vec_data),
    .vec_addr    (lane_vec_addr),
    .vec_format  (lane_vec_format),
    .vec_credit  (lane_vec_credit[3]),
    .out_valid   (lane_out_valid[3]),
    .out_data    (lane_out_data[3]),
    .out_last    (lane_out_last[3]),
    .out_credit  (lane_out_credit[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // ORDER QUEUE AND MERGER
  logic        queue_valid;
  logic [4:0]  queue_head;
  logic        queue_pop;
  logic [3:0]  buffer_busy;
  logic        beat_ready;
  logic        beat_valid;
  logic [63:0] beat;
  logic        beat_tag;

  order_queue u_order_queue (
    .clk          (clk_top),
    .clk_packet   (clk_packet),
    .reset_core_n (reset_core_n),
    .push         (queue_push),
    .push_entry   (queue_entry),
    .pop          (queue_pop),
    .head_valid   (queue_valid),
    .head_entry   (queue_head),
    .space        (queue_space)
  );

  merger u_merger (
    .clk              (clk_top),
    .clk_packet       (clk_packet),
    .reset_core_n     (reset_core_n),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .return_last      (return_last),
    .out_credit_pulse (out_credit_pulse),
    .buffer_busy      (buffer_busy),
    .queue_valid      (queue_valid),
    .queue_entry      (queue_head),
    .queue_pop        (queue_pop),
    .slot_beats_last  (slot_beats_last),
    .beat_ready       (beat_ready),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .beat_tag         (beat_tag)
  );

  llr_output u_llr_output (
    .clk              (clk_top),
    .clk_packet       (clk_packet),
    .reset_core_n     (reset_core_n),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .beat_tag         (beat_tag),
    .beat_ready       (beat_ready),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .llr_ready        (llr_ready),
    .llr_finished     (llr_finished),
    .llr_finished_tag (llr_finished_tag),
    .packets          (packets)
  );

  // ACTIVITY CONTROLLER
  activity_control u_activity (
    .clk             (clk_top),
    .reset_sync_n    (reset_sync_n),
    .reset_core_n    (reset_core_n),
    .core_ready      (core_ready),
    .slot_any        (|slot_valid),
    .est_wanted      (est_wanted),
    .est_busy        (est_busy),
    .qr_tone_sent    (qr_tone_sent),
    .qr_credit_home  (qr_credit_home),
    .factor_active   (factor_active),
    .dispatch_lane   (spine_load),
    .return_last     (return_valid & return_last),
    .vec_credit_home (vec_credit_home),
    .return_busy     (buffer_busy | lane_out_credit),
    .fac_tone_sent   (fac_tone_sent),
    .fac_ack         (ack_return),
    .qr_enable       (qr_enable),
    .lane_enable     (lane_enable),
    .packet_enable   (packet_enable),
    .qr_warm         (qr_warm),
    .factors_drained (factors_drained),
    .core_idle       (core_idle)
  );

endmodule
