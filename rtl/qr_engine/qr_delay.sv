// Shift-register delay line without enable or reset.
module qr_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Odd stages hold their bits inverted. The kit's flops have only a QN output, so a chain of
  // true copies needs an inverter between every two stages, and this one needs none.
  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= in;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= ~stage[i-1];
    end
  end

  if (DEPTH % 2 == 1) begin : g_true
    assign out = stage[DEPTH-1];
  end else begin : g_inverted
    assign out = ~stage[DEPTH-1];
  end

endmodule
