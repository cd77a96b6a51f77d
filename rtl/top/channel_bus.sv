// Channel registers shared by the four lanes: one copy of the vector and factor fields, qualified by each lane's own valid.
module channel_bus (
  input  logic         clk_packet,
  input  logic         clk_factor,

  // from the spine
  input  logic [95:0]  spine_data,
  input  logic [8:0]   spine_address,
  input  logic [29:0]  spine_format,

  // from the QR engine
  input  logic [127:0] fq_data,
  input  logic [1:0]   fq_column,
  input  logic [10:0]  fq_tone,
  input  logic         fq_tag,

  // lane inputs
  output logic [95:0]  vec_data,
  output logic [8:0]   vec_addr,
  output logic [29:0]  vec_format,
  output logic [127:0] fac_data,
  output logic [1:0]   fac_column,
  output logic [8:0]   fac_addr,
  output logic         fac_tag
);

  always_ff @(posedge clk_packet) begin
    vec_data   <= spine_data;
    vec_addr   <= spine_address;
    vec_format <= spine_format;
  end

  always_ff @(posedge clk_factor) begin
    fac_data   <= fq_data;
    fac_column <= fq_column;
    fac_addr   <= fq_tone[10:2];
    fac_tag    <= fq_tag;
  end

endmodule
