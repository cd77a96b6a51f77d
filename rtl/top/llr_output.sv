// Two-entry soft-bit output stage, loaded under llr_ready so that the port sends a beat in every cycle.
module llr_output (
  input  logic        clk,
  input  logic        clk_packet,
  input  logic        reset_core_n,

  // merger
  input  logic        beat_valid,
  input  logic [63:0] beat,
  input  logic        beat_tag,
  output logic        beat_ready,

  // port
  output logic        llr_valid,
  output logic [63:0] llr_data,
  input  logic        llr_ready,

  output logic        llr_finished,
  output logic        llr_finished_tag,
  output logic [15:0] packets
);

  // OUTPUT STAGE
  // llr_ready goes straight to the load enables. The merger sees only whether the second
  // entry is free, which is a register.
  logic        output_tag;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_tag;
  logic        output_load;
  logic [63:0] next_data;
  logic        next_tag;

  assign beat_ready  = !spare_valid;
  assign output_load = !llr_valid || llr_ready;
  assign next_data   = spare_valid ? spare_data : beat;
  assign next_tag    = spare_valid ? spare_tag : beat_tag;

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      llr_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_load) begin
        llr_valid <= spare_valid || beat_valid;
      end
      spare_valid <= spare_valid ? !output_load : (beat_valid && !output_load);
    end
  end

  // The data registers load on every free cycle, valid or not, so that llr_ready selects
  // between two ready values at each port register and nothing else. A free spare entry
  // takes every beat, whether or not the port register takes it too.
  always_ff @(posedge clk_packet) begin
    if (output_load) begin
      llr_data   <= next_data;
      output_tag <= next_tag;
    end
    if (!spare_valid) begin
      spare_data <= beat;
      spare_tag  <= beat_tag;
    end
  end

  // PACKET END
  // No reset: llr_valid is reset, so a pulse left over at the first reset edge falls at the
  // next one, while every register that counts it is still in reset.
  always_ff @(posedge clk) begin
    llr_finished <= llr_valid && llr_data[63] && llr_ready;
  end

  always_ff @(posedge clk) begin
    llr_finished_tag <= output_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      packets <= 16'd0;
    end else if (llr_finished) begin
      packets <= packets + 16'd1;
    end
  end

endmodule
