// One column of the factor memory with its write register and its slice of the rotation.
module lane_column #(
  parameter int FRAME = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         en,

  // FACTOR WRITE
  input  logic         write_load,
  input  logic [127:0] write_data,
  input  logic [8:0]   write_address,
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
  logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else if (en) begin
      phase <= (phase == 6'(FRAME - 1)) ? 6'd0 : phase + 6'd1;
    end
  end

  // WRITE REGISTER
  // Beats of one column are at least 16 cycles apart, so a write waits at most one cycle. The
  // register sits by the macros, so only one copy of the beat bus crosses the band. The beat and
  // its address are held inverted, because the kit's flops have only a QN output and a true copy
  // would need an inverter after the port register and another at the macro pins.
  logic         pending;
  logic [127:0] pending_data_n;
  logic [8:0]   pending_address_n;
  logic         write;

  assign write = pending && !read;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      written <= 1'b0;
    end else begin
      written <= write;
      if (write_load) begin
        pending <= 1'b1;
      end else if (write) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      pending_data_n    <= ~write_data;
      pending_address_n <= ~write_address;
    end
  end

  // MEMORY BANKS
  logic [7:0]        address;
  logic [1:0][127:0] bank_data;

  assign address = read ? read_address[7:0] : ~pending_address_n[7:0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic select;

    assign select = read ? (read_address[8] == 1'(b)) : (!pending_address_n[8] == 1'(b));

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    ((read || write) && select),
      .we    (write && select),
      .addr  (address),
      .wdata (~pending_data_n),
      .rdata (bank_data[b])
    );
  end

  // READ CAPTURE
  // The macro output is only defined in the cycle after the read, so it is captured then,
  // whether or not the pipeline is held. The capture flag has no reset, so that synthesis does not
  // merge it with the vector credit, which has the same input and drives a port.
  logic capture;
  logic capture_bank;

  always_ff @(posedge clk) begin
    capture <= read;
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
  // and k3 = g_im (y_re + y_im), so that re = k1 - k3 and im = k1 + k2. Phases 2 to 5 issue k2 of
  // chains 0 to 3, phases 6 to 9 k1 and phases 10 to 13 k3. The sums g_re + g_im of k1 are formed
  // from the word into registers, which are ready from phase 3, so that no operand needs an adder
  // on the word's side. The selects are decoded a cycle ahead into one-hot registers, one set for
  // each operand, so that no phase bit fans out to the operand muxes.
  function automatic logic [2:0] kind_of(input logic [1:0] group);
    case (group)
      2'd0: return 3'b010;
      2'd1: return 3'b001;
      2'd2: return 3'b100;
      default: return 3'b000;
    endcase
  endfunction

  logic [5:0] next_phase;
  logic [3:0] upcoming;
  logic       issuing;

  logic [3:0] g_chain;
  logic [3:0] y_chain;
  logic [2:0] g_kind;                   // one-hot k3, k2, k1
  logic [2:0] y_kind;
  logic       first_q;                  // the first k2, which starts the Q sum
  logic       first_k1_q;               // the first k1, which starts the I sum

  assign next_phase = (phase == 6'(FRAME - 1)) ? 6'd0 : phase + 6'd1;
  assign upcoming   = 4'(next_phase - 6'd2);
  assign issuing    = next_phase >= 6'd2 && next_phase <= 6'd13;

  always_ff @(posedge clk) begin
    if (en) begin
      g_chain    <= 4'b0001 << upcoming[1:0];
      g_kind     <= issuing ? kind_of(upcoming[3:2]) : 3'b000;
      first_q    <= next_phase == 6'd2;
      first_k1_q <= next_phase == 6'd6;
    end
  end

  logic [3:0][10:0] pair_sum;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] <= 11'($signed(word[20*i +: 10])) + 11'($signed(word[20*i + 10 +: 10]));
    end
  end

  // The sample operand decodes from a second copy of the phase, since synthesis would merge two
  // decodes of one counter.
  logic [5:0] sample_phase;
  logic [5:0] sample_next;
  logic [3:0] sample_issue;

  assign sample_next  = (sample_phase == 6'(FRAME - 1)) ? 6'd0 : sample_phase + 6'd1;
  assign sample_issue = 4'(sample_next - 6'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_phase <= '0;
    end else if (en) begin
      sample_phase <= sample_next;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      y_chain <= 4'b0001 << sample_issue[1:0];
      y_kind  <= (sample_next >= 6'd2 && sample_next <= 6'd13) ? kind_of(sample_issue[3:2]) : 3'b000;
    end
  end

  logic signed [9:0]  g_re;
  logic signed [9:0]  g_im;
  logic signed [10:0] g_sum;
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic signed [10:0] left;
  logic signed [12:0] right;
  logic signed [10:0] left_q;
  logic signed [12:0] right_q;
  logic [2:0]         kind_q;
  logic               first_o;
  logic               first_k1_o;

  always_comb begin
    g_re  = '0;
    g_im  = '0;
    g_sum = '0;
    y_re  = '0;
    y_im  = '0;
    for (int i = 0; i < 4; i++) begin
      g_re  = g_re | (word[20*i +: 10] & {10{g_chain[i]}});
      g_im  = g_im | (word[20*i + 10 +: 10] & {10{g_chain[i]}});
      g_sum = g_sum | (pair_sum[i] & {11{g_chain[i]}});
      y_re = y_re | (vector[24*i +: 12] & {12{y_chain[i]}});
      y_im = y_im | (vector[24*i + 12 +: 12] & {12{y_chain[i]}});
    end
    left  = (g_sum & {11{g_kind[0]}}) | (11'(g_re) & {11{g_kind[1]}}) | (11'(g_im) & {11{g_kind[2]}});
    right = (y_kind[1] ? 13'(y_im) : 13'(y_re)) + ((13'(y_im) & {13{y_kind[2]}}) - (13'(y_re) & {13{y_kind[1]}}));
  end

  always_ff @(posedge clk) begin
    if (en) begin
      left_q  <= left;
      right_q <= right;
      kind_q     <= g_kind;
      first_o    <= first_q;
      first_k1_o <= first_k1_q;
    end
  end

  // PRODUCT HALVES
  // The 11x13 product is split at bit 6 of the sample operand and summed in the next stage.
  logic signed [17:0] high;
  logic signed [16:0] low;
  logic [2:0]         kind_p;
  logic               first_p;
  logic               first_k1_p;

  always_ff @(posedge clk) begin
    if (en) begin
      high       <= left_q * $signed(right_q[12:6]);
      low        <= left_q * $signed({1'b0, right_q[5:0]});
      kind_p     <= kind_q;
      first_p    <= first_o;
      first_k1_p <= first_k1_o;
    end
  end

  // ACCUMULATE
  // The kind travels with each product: k2 goes to the Q sum, k1 to both sums and k3 off the I sum.
  // The first k2 starts the Q sum and the first k1 the I sum, each from the rounding half of the
  // word's shift S + 3, so that the rounding stage only shifts and saturates. Each update adds
  // the two product halves in one sum. The half is decoded into a register, which follows the word
  // from the cycle after its capture, well before the first sum at phase 4.
  logic [15:0]        start_bit;
  logic signed [25:0] start;
  logic signed [25:0] high_part;
  logic signed [25:0] low_part;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;

  always_ff @(posedge clk) begin
    start_bit <= 16'd1 << word[83:80];
  end

  assign start     = 26'(start_bit[15:1]);
  assign high_part = 26'(high) <<< 6;
  assign low_part  = 26'(low);

  always_ff @(posedge clk) begin
    if (en) begin
      if (kind_p[1] && first_p) begin
        sum_im <= start + high_part + low_part;
      end else if (kind_p[1]) begin
        sum_im <= sum_im + high_part + low_part;
      end else if (kind_p[0] && first_k1_p) begin
        sum_re <= start + high_part + low_part;
        sum_im <= sum_im + high_part + low_part;
      end else if (kind_p[0]) begin
        sum_re <= sum_re + high_part + low_part;
        sum_im <= sum_im + high_part + low_part;
      end else if (kind_p[2]) begin
        sum_re <= sum_re - high_part - low_part;
      end
    end
  end

  // SHIFT AND SATURATE
  // The word carries the shift S + 3 itself.
  function automatic logic [13:0] scale(input logic signed [25:0] sum, input logic [3:0] exponent);
    logic signed [25:0] shifted;
    shifted = sum >>> exponent;
    if (shifted[25:13] == '0 || shifted[25:13] == '1) begin
      return shifted[13:0];
    end else begin
      return shifted[25] ? 14'h2000 : 14'h1fff;
    end
  endfunction

  // The Q part is final four cycles before the I part and is rounded first, through the same
  // shifter, and held until Z is loaded.
  logic [13:0] z_im;                    // held inverted
  logic [13:0] rounded;
  logic        round_im;
  logic        load_z;

  always_ff @(posedge clk) begin
    if (reset) begin
      round_im <= 1'b0;
      load_z   <= 1'b0;
    end else if (en) begin
      round_im <= next_phase == 6'd12;
      load_z   <= next_phase == 6'(Z_PHASE);
    end
  end

  assign rounded = scale(round_im ? sum_im : sum_re, word[83:80]);

  always_ff @(posedge clk) begin
    if (en && round_im) begin
      z_im <= ~rounded;
    end
    if (en && load_z) begin
      z <= {~z_im, rounded};
    end
  end

endmodule
