// Channel-estimate port: framing into tones, credit to the QR engine and ownership of the factor memories.
module estimate_input (
  input  logic             clk,
  input  logic             clk_packet,
  input  logic             reset_sync_n,
  input  logic             reset_core_n,
  input  logic             core_ready,

  // port
  input  logic             hest_valid,
  input  logic [127:0]     hest_data,
  output logic             hest_ready,

  // QR engine
  output logic             est_valid,
  output logic [127:0]     est_data,
  output logic [10:0]      est_tone,
  output logic             est_tag,
  input  logic             est_credit,

  // slots
  input  logic [1:0]       slot_valid,
  input  logic [1:0][10:0] slot_tones_last,
  input  logic [1:0]       est_done,
  input  logic [1:0]       dispatch_done,
  output logic             est_finished,
  output logic             est_finished_tag,

  // factor memories
  input  logic             credits_home,
  input  logic             factors_drained,
  output logic             owner_in_slot,
  output logic             owner_tag,
  output logic             owner_switch,

  // activity
  input  logic             qr_warm,
  output logic             est_wanted,
  output logic             est_busy,
  output logic             qr_tone_sent,
  output logic             qr_credit_home,
  output logic             factor_active
);

  // PORT REGISTERS
  logic         hest_valid_q;
  logic [127:0] hest_data_q;
  logic         ready_prev;
  logic         accepted;

  always_ff @(posedge clk_packet) begin
    hest_valid_q <= hest_valid;
    hest_data_q  <= hest_data;
  end

  assign accepted = hest_valid_q && ready_prev;

  // FRAMING
  logic        est_open;
  logic        est_slot;
  logic [10:0] tone;
  logic [1:0]  beat;
  logic        tone_end;
  logic        packet_end;
  logic        est_open_next;
  logic [1:0]  beat_next;

  assign tone_end      = (beat == 2'd2);
  assign packet_end    = tone_end && (tone == slot_tones_last[est_slot]);
  assign est_open_next = est_open ? !(accepted && packet_end) : (est_wanted && qr_warm);
  assign beat_next     = !accepted ? beat : tone_end ? 2'd0 : beat + 2'd1;

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      est_open <= 1'b0;
      est_slot <= 1'b0;
      tone     <= 11'd0;
      beat     <= 2'd0;
    end else begin
      est_open <= est_open_next;
      beat     <= beat_next;
      if (accepted && tone_end) begin
        tone <= packet_end ? 11'd0 : tone + 11'd1;
      end
      if (accepted && packet_end) begin
        est_slot <= !est_slot;
      end
    end
  end

  assign est_finished     = accepted && packet_end;
  assign est_finished_tag = est_slot;
  assign qr_tone_sent     = accepted && tone_end;

  // CREDIT
  // One tone of credit is taken by a tone's first beat.
  logic       credit_return;
  logic [1:0] qr_credit;
  logic [1:0] qr_credit_next;

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= est_credit;
    end
  end

  assign qr_credit_next = qr_credit + {1'b0, credit_return} - {1'b0, accepted && (beat == 2'd0)};

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      qr_credit <= 2'd2;
    end else begin
      qr_credit <= qr_credit_next;
    end
  end

  assign qr_credit_home = (qr_credit == 2'd2);

  // READY
  // The port opens in every other cycle at most, so each acceptance is known before the
  // next ready is decided.
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      hest_ready <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      hest_ready <= !hest_ready && core_ready && est_open_next && ((beat_next != 2'd0) || (qr_credit_next != 2'd0));
      ready_prev <= hest_ready;
    end
  end

  // FORWARDING
  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    est_tone <= tone;
    est_tag  <= est_slot;
  end

  always_ff @(posedge clk_packet) begin
    est_data <= hest_data_q;
  end

  // FACTOR MEMORY OWNER
  // The next packet takes the factor memories once every vector of the owner has been sent,
  // its credits are home and no factor of it is still on the way.
  logic owner_valid;
  logic owner_dispatched;
  logic memory_free;

  assign memory_free   = !owner_valid || (owner_dispatched && credits_home && factors_drained);
  assign est_wanted    = core_ready && !est_open && slot_valid[est_slot] && !est_done[est_slot] && memory_free;
  assign owner_switch  = est_wanted && qr_warm;
  assign factor_active = owner_valid && !memory_free;
  assign est_busy      = est_open || accepted || est_valid;

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      owner_valid      <= 1'b0;
      owner_tag        <= 1'b0;
      owner_dispatched <= 1'b0;
    end else if (owner_switch) begin
      owner_valid      <= 1'b1;
      owner_tag        <= est_slot;
      owner_dispatched <= dispatch_done[est_slot];
    end else if (dispatch_done[owner_tag]) begin
      owner_dispatched <= 1'b1;
    end
  end

  // Vectors are matched to the owner by tag only while the owner still holds its slot. The slot
  // can be released while the owner keeps the factor memories, and the packet pushed into it
  // next carries the same tag.
  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      owner_in_slot <= 1'b0;
    end else if (owner_switch) begin
      owner_in_slot <= 1'b1;
    end else if (!slot_valid[owner_tag]) begin
      owner_in_slot <= 1'b0;
    end
  end

endmodule
