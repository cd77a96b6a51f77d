// One column of the factor memory with its write register and its slice of the rotation.
module lane_column #(
  parameter int FRAME = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         en,

  // FACTOR WRITE
  input  logic         write_load,      // this column's beat is on the write bus
  input  logic [127:0] write_data,
  input  logic [8:0]   write_address,
  input  logic [127:0] late_data,       // the write bus one cycle later
  input  logic [8:0]   late_address,
  output logic         written,

  // FACTOR READ
  input  logic         read,
  input  logic [8:0]   read_address,

  // ROTATION
  input  logic [95:0]  vector,
  output logic [127:0] word,            // the tone's factor word, held until the next capture
  output logic [27:0]  z                // Z[c], loaded 16 cycles after the read
);

  localparam int Z_PHASE = 16 % FRAME;

  // PHASE
  // Each column keeps its own copy of the frame phase, so that its decodes stay inside the column.
  (* keep *) logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else if (en) begin
      phase <= (phase == 6'(FRAME - 1)) ? 6'd0 : phase + 6'd1;
    end
  end

  // WRITE
  // A beat that meets the read is written one cycle later from the delayed copy of the bus. Beats
  // of one column are at least 16 cycles apart and reads a frame apart, so it never waits longer.
  logic         late;
  logic         write;
  logic [127:0] data;
  logic [8:0]   write_slot;

  assign write      = (write_load && !read) || late;
  assign data       = late ? late_data : write_data;
  assign write_slot = late ? late_address : write_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      late    <= 1'b0;
      written <= 1'b0;
    end else begin
      late    <= write_load && read;
      written <= write;
    end
  end

  // MEMORY BANKS
  logic [7:0]        address;
  logic [1:0][127:0] bank_data;

  assign address = read ? read_address[7:0] : write_slot[7:0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic select;

    assign select = read ? (read_address[8] == 1'(b)) : (write_slot[8] == 1'(b));

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    ((read || write) && select),
      .we    (write && select),
      .addr  (address),
      .wdata (data),
      .rdata (bank_data[b])
    );
  end

  // READ CAPTURE
  // The macro output is only defined in the cycle after the read, so it is captured then,
  // whether or not the pipeline is held.
  logic capture;
  logic capture_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
    end else begin
      capture <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      capture_bank <= read_address[8];
    end
    if (capture) begin
      word <= capture_bank ? bank_data[1] : bank_data[0];
    end
  end

  // OPERANDS
  // Each complex term G y takes three real products: k1 = y_re (g_re + g_im), k2 = g_re (y_im - y_re)
  // and k3 = g_im (y_re + y_im), so that re = k1 - k3 and im = k1 + k2. Phases 2 to 13 issue kind
  // (phase - 2) / 4 of chain (phase - 2) % 4.
  logic [3:0]         issue;
  logic [1:0]         chain;
  logic [1:0]         kind;
  logic signed [9:0]  g_re;
  logic signed [9:0]  g_im;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic signed [10:0] left;
  logic signed [12:0] right;
  logic signed [10:0] left_q;
  logic signed [12:0] right_q;
  logic [1:0]         kind_q;

  assign issue = 4'(phase - 6'd2);
  assign chain = issue[1:0];
  assign kind  = issue[3:2];
  assign g_re  = word[20*chain +: 10];
  assign g_im  = word[20*chain + 10 +: 10];
  assign y_re  = vector[24*chain +: 12];
  assign y_im  = vector[24*chain + 12 +: 12];

  always_comb begin
    case (kind)
      2'd0: begin
        left  = 11'(g_re) + 11'(g_im);
        right = 13'(y_re);
      end
      2'd1: begin
        left  = 11'(g_re);
        right = 13'(y_im) - 13'(y_re);
      end
      default: begin
        left  = 11'(g_im);
        right = 13'(y_re) + 13'(y_im);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (en) begin
      left_q  <= left;
      right_q <= right;
      kind_q  <= kind;
    end
  end

  // PRODUCT HALVES
  // The 11x13 product is split at bit 6 of the sample operand and summed in the next stage.
  logic signed [17:0] high;
  logic signed [16:0] low;
  logic [1:0]         kind_p;

  always_ff @(posedge clk) begin
    if (en) begin
      high   <= left_q * $signed(right_q[12:6]);
      low    <= left_q * $signed({1'b0, right_q[5:0]});
      kind_p <= kind_q;
    end
  end

  // ACCUMULATE
  // k1 of each chain lands in phases 4 to 7, k2 in 8 to 11 and k3 in 12 to 15.
  logic signed [25:0] product;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;

  assign product = (26'(high) <<< 6) + 26'(low);

  always_ff @(posedge clk) begin
    if (en) begin
      if (phase == 6'd4) begin
        sum_re <= product;
        sum_im <= product;
      end else if (phase >= 6'd5 && phase <= 6'd7) begin
        sum_re <= sum_re + product;
        sum_im <= sum_im + product;
      end else if (phase >= 6'd8 && phase <= 6'd11) begin
        sum_im <= sum_im + product;
      end else if (phase >= 6'd12 && phase <= 6'd15) begin
        sum_re <= sum_re - product;
      end
    end
  end

  // ROUND AND SATURATE
  // The shift is S + 3, so it is never 0.
  function automatic logic [13:0] scale(input logic signed [25:0] sum, input logic [3:0] exponent);
    logic signed [26:0] rounded;
    logic [4:0]         shift;
    shift   = 5'(exponent) + 5'd3;
    rounded = (27'(sum) + (27'sd1 <<< (shift - 5'd1))) >>> shift;
    if (rounded > 27'sd8191) begin
      return 14'sd8191;
    end else if (rounded < -27'sd8192) begin
      return -14'sd8192;
    end else begin
      return rounded[13:0];
    end
  endfunction

  // The Q part is final four cycles before the I part and is rounded first, through the same
  // shifter, and held until Z is loaded.
  logic [13:0] z_im;
  logic [13:0] rounded;

  assign rounded = scale((phase == 6'd12) ? sum_im : sum_re, word[83:80]);

  always_ff @(posedge clk) begin
    if (en && phase == 6'd12) begin
      z_im <= rounded;
    end
    if (en && phase == 6'(Z_PHASE)) begin
      z <= {z_im, rounded};
    end
  end

endmodule
