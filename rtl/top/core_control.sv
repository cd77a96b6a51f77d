// Descriptor slots and the core side of the push and status handshakes.
module core_control (
  input  logic             clk,
  input  logic             reset_core_n,
  input  logic             core_ready,

  // push handshake
  input  logic             push_req,       // pclk domain
  input  logic [58:0]      push_data,      // pclk domain, stable while push_req is high
  output logic             push_ack,
  output logic             push_accepted,

  // status handshake
  input  logic             status_req,     // pclk domain
  output logic             status_ack,
  output logic [50:0]      status_data,
  input  logic [15:0]      index_errors,
  input  logic [15:0]      eop_errors,
  input  logic [15:0]      packets,
  input  logic             core_idle,

  // packet progress
  input  logic             est_finished,
  input  logic             est_finished_tag,
  input  logic             rx_finished,
  input  logic             rx_finished_tag,
  input  logic             dispatch_finished,
  input  logic             dispatch_finished_tag,
  input  logic             llr_finished,
  input  logic             llr_finished_tag,

  // slots
  output logic [1:0]       slot_valid,
  output logic [1:0][10:0] slot_tones_last,
  output logic [1:0][15:0] slot_symbols_last,
  output logic [1:0][29:0] slot_format,
  output logic [1:0][1:0]  slot_beats_last,
  output logic [1:0]       est_done,
  output logic [1:0]       rx_done,
  output logic [1:0]       dispatch_done
);

  // SYNCHRONIZERS
  logic push_req_sync;
  logic status_req_sync;

  sync_2ff u_push_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (push_req),
    .q     (push_req_sync)
  );

  sync_2ff u_status_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_sync)
  );

  // PUSH RESPONDER
  // After a core reset a request is taken only once it has been seen low, so that a request
  // left high from before the reset is never taken as a new one.
  logic armed;
  logic push_slot;
  logic push_take;
  logic push_accept;

  assign push_take   = armed && push_req_sync && !push_ack;
  assign push_accept = push_take && core_ready && !slot_valid[push_slot];

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      armed     <= 1'b0;
      push_slot <= 1'b0;
    end else begin
      if (!push_req_sync) begin
        armed <= 1'b1;
      end
      if (push_accept) begin
        push_slot <= !push_slot;
      end
    end
  end

  // The acknowledge and its result have no reset. pclk may read push_accepted for as long as its
  // synchronizer shows push_ack, so both hold through a core reset until the request falls.
  always_ff @(posedge clk) begin
    if (push_take) begin
      push_ack      <= 1'b1;
      push_accepted <= push_accept;
    end else if (!push_req_sync) begin
      push_ack <= 1'b0;
    end
  end

  // SLOT DESCRIPTORS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (push_accept && (push_slot == slot[0])) begin
        slot_tones_last[slot]   <= push_data[10:0];
        slot_symbols_last[slot] <= push_data[26:11];
        slot_format[slot]       <= push_data[56:27];
        slot_beats_last[slot]   <= push_data[58:57];
      end
    end
  end

  // SLOT PROGRESS
  // A slot is released once its last soft-bit beat has been accepted and its estimates are
  // all in. The second condition matters for a packet whose vectors are all error tones or use
  // only some of its tones.
  logic [1:0] llr_done;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!reset_core_n) begin
        slot_valid[slot]    <= 1'b0;
        est_done[slot]      <= 1'b0;
        rx_done[slot]       <= 1'b0;
        dispatch_done[slot] <= 1'b0;
        llr_done[slot]      <= 1'b0;
      end else if (push_accept && (push_slot == slot[0])) begin
        slot_valid[slot]    <= 1'b1;
        est_done[slot]      <= 1'b0;
        rx_done[slot]       <= 1'b0;
        dispatch_done[slot] <= 1'b0;
        llr_done[slot]      <= 1'b0;
      end else begin
        if (est_finished && (est_finished_tag == slot[0])) begin
          est_done[slot] <= 1'b1;
        end
        if (rx_finished && (rx_finished_tag == slot[0])) begin
          rx_done[slot] <= 1'b1;
        end
        if (dispatch_finished && (dispatch_finished_tag == slot[0])) begin
          dispatch_done[slot] <= 1'b1;
        end
        if (llr_finished && (llr_finished_tag == slot[0])) begin
          llr_done[slot] <= 1'b1;
        end
        if (llr_done[slot] && est_done[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // STATUS RESPONDER
  // No reset, as for the push acknowledge. The snapshot is loaded only as the acknowledge
  // rises, and both hold through a core reset until the request falls.
  always_ff @(posedge clk) begin
    status_ack <= status_req_sync;
  end

  always_ff @(posedge clk) begin
    if (status_req_sync && !status_ack) begin
      status_data <= {core_idle, slot_valid, packets, eop_errors, index_errors};
    end
  end

endmodule
