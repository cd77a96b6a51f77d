// Tone context chain that moves one stage a frame, at a phase chosen for the stages that read it.
module lane_delay #(
  parameter int WIDTH = 8,
  parameter int STAGES = 1,
  parameter int PHASE = 0
) (
  input  logic                        clk,
  input  logic                        en,
  input  logic [5:0]                  phase,
  input  logic [WIDTH-1:0]            in,
  output logic [STAGES:0][WIDTH-1:0]  taps            // taps[0] is the input itself
);

  if (STAGES == 0) begin : g_direct
    assign taps = in;
  end else begin : g_chain
    // Even stages hold their bits inverted. The kit's flops have only a QN output, so every link
    // between two true stages would need an inverter, and a link between opposite ones needs none.
    logic [STAGES-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
      if (en && phase == 6'(PHASE)) begin
        stage[0] <= ~in;
        for (int j = 1; j < STAGES; j++) begin
          stage[j] <= ~stage[j-1];
        end
      end
    end

    assign taps[0] = in;

    for (genvar j = 0; j < STAGES; j++) begin : g_tap
      if (j % 2 == 0) begin : g_inverted
        assign taps[j+1] = ~stage[j];
      end else begin : g_true
        assign taps[j+1] = stage[j];
      end
    end
  end

endmodule
