// Channel registers of one lane: its valids and credit pulses, and the soft-bit beats it returns.
module lane_channel #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         clk,
  input  logic         clk_packet,
  input  logic         reset_core_n,

  // from the spine, the QR engine and the merger
  input  logic         spine_valid,
  input  logic         fq_valid,
  input  logic [1:0]   fq_lane,
  input  logic [1:0]   fac_column,
  input  logic         out_credit_pulse,

  // lane inputs
  output logic         vec_valid,
  output logic         fac_valid,
  output logic         out_credit,

  // lane outputs
  input  logic         out_valid,
  input  logic [59:0]  out_data,
  input  logic         out_last,
  input  logic         vec_credit,
  input  logic         fac_ack,
  input  logic         fac_ack_tag,

  // towards the core
  output logic         return_valid,
  output logic [59:0]  return_data,
  output logic         return_last,
  output logic         credit_return,
  output logic         ack_return,
  output logic         ack_return_tag,
  output logic         fac_tone_sent
);

  // TOWARDS THE LANE
  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      vec_valid  <= 1'b0;
      fac_valid  <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      vec_valid  <= spine_valid;
      fac_valid  <= fq_valid && (fq_lane == LANE);
      out_credit <= out_credit_pulse;
    end
  end

  assign fac_tone_sent = fac_valid && (fac_column == 2'd3);

  // FROM THE LANE
  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      return_valid   <= 1'b0;
      credit_return  <= 1'b0;
      ack_return     <= 1'b0;
      ack_return_tag <= 1'b0;
    end else begin
      return_valid   <= out_valid;
      credit_return  <= vec_credit;
      ack_return     <= fac_ack;
      ack_return_tag <= fac_ack_tag;
    end
  end

  always_ff @(posedge clk_packet) begin
    return_data <= out_data;
    return_last <= out_last;
  end

endmodule
