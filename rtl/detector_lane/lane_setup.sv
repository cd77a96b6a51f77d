// Parent setup shared by the four I levels or the four Q levels: centre, first child, frontier metrics and steps.
module lane_setup #(
  parameter bit CENTRE = 1'b1,          // I levels: form the centre from Z and the decided symbols
  parameter int SYMBOLS = 30
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               en,

  // TONE CONTEXT, BY LEVEL PAIR
  input  logic [3:0][27:0]   context_z,        // Z of the level's stream, Q in 27:14
  input  logic [3:0][71:0]   context_rp,       // Rp of the streams above, the one just above in 23:0
  input  logic [3:0][23:0]   context_bits,     // log2 of the PAM size of each level
  input  logic [3:0][7:0]    context_weight,

  // PARENT STREAM
  input  logic               in_live,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [3:0]         in_slot,
  input  logic [2:0]         in_level,
  input  logic               in_valid,
  input  logic [19:0]        in_metric,
  input  logic [SYMBOLS-1:0] in_symbols,
  input  logic [11:0]        in_centre,        // Q levels: centre, weight and size from the I level
  input  logic [7:0]         in_weight,
  input  logic [4:0]         in_span,

  // PARENT RECORD
  output logic               out_live,
  output logic               out_first,
  output logic               out_last,
  output logic [3:0]         out_slot,
  output logic [2:0]         out_level,
  output logic               out_valid,
  output logic [SYMBOLS-1:0] out_symbols,
  output logic [11:0]        out_pass,         // I levels: centre handed to the Q level
  output logic [4:0]         out_low_symbol,   // the first child
  output logic [19:0]        out_low_metric,
  output logic [19:0]        out_low_step,
  output logic               out_high_valid,
  output logic [19:0]        out_high_metric,
  output logic [19:0]        out_high_step,
  output logic [7:0]         out_weight,
  output logic [4:0]         out_span,
  output logic [4:0]         out_next_span     // I levels: size of the Q level that follows
);

  function automatic logic [4:0] span_of(input logic [2:0] bits);
    return 5'((6'd1 << bits) - 6'd1);
  endfunction

  function automatic logic signed [11:0] quantize(input logic signed [22:0] value);
    logic signed [19:0] shifted;
    shifted = 20'(value >>> 3);
    if (shifted > 20'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -20'sd2048) begin
      return -12'sd2048;
    end else begin
      return shifted[11:0];
    end
  endfunction

  // Record entering the first-child stage
  logic               c_live;
  logic               c_first;
  logic               c_last;
  logic [3:0]         c_slot;
  logic [2:0]         c_level;
  logic               c_valid;
  logic [19:0]        c_metric;
  logic [SYMBOLS-1:0] c_symbols;
  logic [7:0]         c_weight;
  logic [4:0]         c_span;
  logic [4:0]         c_next_span;
  logic signed [11:0] c_centre;
  logic [11:0]        c_pass;

  if (CENTRE) begin : g_centre
    // PRODUCTS
    // Slot s holds stream 3 - s, whose symbol indices u stand for a = 2u - (M-1). A slot is used from
    // level pair s + 1 on, and feeds zeros before.
    logic [1:0]         pair;
    logic [23:0]        bits;
    logic [71:0]        rp;
    logic [2:0][5:0]    symbol_i;
    logic [2:0][5:0]    symbol_q;

    assign pair = in_level[2:1];
    assign bits = context_bits[pair];
    assign rp   = context_rp[pair];

    always_comb begin
      for (int s = 0; s < 3; s++) begin
        if (2'(s) < pair) begin
          symbol_i[s] = 6'({in_symbols[10*s +: 5], 1'b0}) - 6'(span_of(bits[6*s +: 3]));
          symbol_q[s] = 6'({in_symbols[10*s + 5 +: 5], 1'b0}) - 6'(span_of(bits[6*s + 3 +: 3]));
        end else begin
          symbol_i[s] = '0;
          symbol_q[s] = '0;
        end
      end
    end

    logic               a_live;
    logic               a_first;
    logic               a_last;
    logic [3:0]         a_slot;
    logic [2:0]         a_level;
    logic               a_valid;
    logic [19:0]        a_metric;
    logic [SYMBOLS-1:0] a_symbols;
    logic [7:0]         a_weight;
    logic [4:0]         a_span;
    logic [4:0]         a_next_span;
    logic [27:0]        a_z;
    logic [2:0][16:0] re_re;          // Rp re times a_i
    logic [2:0][16:0] im_im;          // Rp im times a_q
    logic [2:0][16:0] re_im;          // Rp re times a_q
    logic [2:0][16:0] im_re;          // Rp im times a_i

    always_ff @(posedge clk) begin
      if (reset) begin
        a_live <= 1'b0;
      end else if (en) begin
        a_live <= in_live;
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        a_first   <= in_first;
        a_last    <= in_last;
        a_slot    <= in_slot;
        a_level   <= in_level;
        a_valid   <= in_valid;
        a_metric  <= in_metric;
        a_symbols <= in_symbols;
        a_weight  <= context_weight[pair];
        a_span      <= span_of(bits[3*in_level +: 3]);
        a_next_span <= span_of(bits[3*in_level + 3 +: 3]);
        a_z       <= context_z[pair];
        for (int s = 0; s < 3; s++) begin
          re_re[s] <= $signed(rp[24*s +: 12]) * $signed(symbol_i[s]);
          im_im[s] <= $signed(rp[24*s + 12 +: 12]) * $signed(symbol_q[s]);
          re_im[s] <= $signed(rp[24*s +: 12]) * $signed(symbol_q[s]);
          im_re[s] <= $signed(rp[24*s + 12 +: 12]) * $signed(symbol_i[s]);
        end
      end
    end

    // CENTRE
    logic signed [22:0] sum_re;
    logic signed [22:0] sum_im;

    always_comb begin
      sum_re = 23'($signed(a_z[13:0])) <<< 1;
      sum_im = 23'($signed(a_z[27:14])) <<< 1;
      for (int s = 0; s < 3; s++) begin
        sum_re = sum_re - 23'($signed(re_re[s])) + 23'($signed(im_im[s]));
        sum_im = sum_im - 23'($signed(re_im[s])) - 23'($signed(im_re[s]));
      end
    end

    logic               b_live;
    logic               b_first;
    logic               b_last;
    logic [3:0]         b_slot;
    logic [2:0]         b_level;
    logic               b_valid;
    logic [19:0]        b_metric;
    logic [SYMBOLS-1:0] b_symbols;
    logic [7:0]         b_weight;
    logic [4:0]         b_span;
    logic [4:0]         b_next_span;
    logic signed [11:0] b_centre;
    logic [11:0]        b_pass;

    always_ff @(posedge clk) begin
      if (reset) begin
        b_live <= 1'b0;
      end else if (en) begin
        b_live <= a_live;
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        b_first   <= a_first;
        b_last    <= a_last;
        b_slot    <= a_slot;
        b_level   <= a_level;
        b_valid   <= a_valid;
        b_metric  <= a_metric;
        b_symbols <= a_symbols;
        b_weight  <= a_weight;
        b_span      <= a_span;
        b_next_span <= a_next_span;
        b_centre  <= quantize(sum_re);
        b_pass    <= quantize(sum_im);
      end
    end

    assign c_live    = b_live;
    assign c_first   = b_first;
    assign c_last    = b_last;
    assign c_slot    = b_slot;
    assign c_level   = b_level;
    assign c_valid   = b_valid;
    assign c_metric  = b_metric;
    assign c_symbols = b_symbols;
    assign c_weight  = b_weight;
    assign c_span    = b_span;
    assign c_next_span = b_next_span;
    assign c_centre  = b_centre;
    assign c_pass    = b_pass;
  end else begin : g_passed
    assign c_live    = in_live;
    assign c_first   = in_first;
    assign c_last    = in_last;
    assign c_slot    = in_slot;
    assign c_level   = in_level;
    assign c_valid   = in_valid;
    assign c_metric  = in_metric;
    assign c_symbols = in_symbols;
    assign c_weight  = in_weight;
    assign c_span    = in_span;
    assign c_next_span = '0;
    assign c_centre  = in_centre;
    assign c_pass    = '0;
  end

  // FIRST CHILD
  // Symbol index u stands for a = 2u - (M-1), so the distance of u is c + 16 (M-1) - 32 u.
  logic signed [7:0]  nearest;
  logic               d_live;
  logic               d_first;
  logic               d_last;
  logic [3:0]         d_slot;
  logic [2:0]         d_level;
  logic               d_valid;
  logic [19:0]        d_metric;
  logic [SYMBOLS-1:0] d_symbols;
  logic [7:0]         d_weight;
  logic [4:0]         d_span;
  logic [4:0]         d_next_span;
  logic [11:0]        d_pass;
  logic [4:0]         d_symbol;
  logic signed [12:0] d_distance;
  logic               d_high_valid;

  assign nearest = 8'(c_centre >>> 5) + 8'((6'(c_span) + 6'd1) >> 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      d_live <= 1'b0;
    end else if (en) begin
      d_live <= c_live;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      d_first   <= c_first;
      d_last    <= c_last;
      d_slot    <= c_slot;
      d_level   <= c_level;
      d_valid   <= c_valid;
      d_metric  <= c_metric;
      d_symbols <= c_symbols;
      d_weight  <= c_weight;
      d_span    <= c_span;
      d_next_span <= c_next_span;
      d_pass    <= c_pass;
      if (c_span == 5'd0) begin
        d_symbol     <= '0;
        d_distance   <= 13'(c_centre);
        d_high_valid <= 1'b0;
      end else if (nearest < 0) begin
        d_symbol     <= '0;
        d_distance   <= 13'(c_centre) + 13'({c_span, 4'd0});
        d_high_valid <= 1'b1;
      end else if (nearest > 8'(c_span)) begin
        d_symbol     <= c_span;
        d_distance   <= 13'(c_centre) - 13'({c_span, 4'd0});
        d_high_valid <= 1'b0;
      end else begin
        d_symbol     <= nearest[4:0];
        d_distance   <= 13'($signed({1'b0, c_centre[4:0]})) - 13'sd16;
        d_high_valid <= nearest[4:0] != c_span;
      end
    end
  end

  // SQUARE AND WEIGHTED DISTANCE
  logic               e_live;
  logic               e_first;
  logic               e_last;
  logic [3:0]         e_slot;
  logic [2:0]         e_level;
  logic               e_valid;
  logic [19:0]        e_metric;
  logic [SYMBOLS-1:0] e_symbols;
  logic [7:0]         e_weight;
  logic [4:0]         e_span;
  logic [4:0]         e_next_span;
  logic [11:0]        e_pass;
  logic [4:0]         e_symbol;
  logic               e_high_valid;
  logic [23:0]        e_square;
  logic signed [21:0] e_weighted;

  always_ff @(posedge clk) begin
    if (reset) begin
      e_live <= 1'b0;
    end else if (en) begin
      e_live <= d_live;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      e_first      <= d_first;
      e_last       <= d_last;
      e_slot       <= d_slot;
      e_level      <= d_level;
      e_valid      <= d_valid;
      e_metric     <= d_metric;
      e_symbols    <= d_symbols;
      e_weight     <= d_weight;
      e_span       <= d_span;
      e_next_span  <= d_next_span;
      e_pass       <= d_pass;
      e_symbol     <= d_symbol;
      e_high_valid <= d_high_valid;
      e_square     <= 24'(d_distance * d_distance);
      e_weighted   <= $signed({1'b0, d_weight}) * d_distance;
    end
  end

  // WEIGHT TIMES SQUARE, IN TWO HALVES
  // g(d) = (w d^2) >> 6 moves to g(d + 32) = g(d) + w (d + 16) and to g(d - 32) = g(d) + w (16 - d),
  // and each further step grows by 32 w. A step is never used where its value would be negative.
  logic signed [22:0] low_step;
  logic signed [22:0] high_offset;
  logic signed [22:0] high_step;

  assign low_step    = 23'(e_weighted) + 23'({e_weight, 4'd0});
  assign high_offset = 23'({e_weight, 4'd0}) - 23'(e_weighted);
  assign high_step   = 23'({e_weight, 5'd0}) + 23'({e_weight, 4'd0}) - 23'(e_weighted);

  logic               f_live;
  logic               f_first;
  logic               f_last;
  logic [3:0]         f_slot;
  logic [2:0]         f_level;
  logic               f_valid;
  logic [SYMBOLS-1:0] f_symbols;
  logic [7:0]         f_weight;
  logic [4:0]         f_span;
  logic [4:0]         f_next_span;
  logic [11:0]        f_pass;
  logic [4:0]         f_symbol;
  logic               f_high_valid;
  logic [20:0]        f_square_low;     // with the parent metric's low bits
  logic [20:0]        f_square_high;    // with its high bits
  logic [19:0]        f_low_step;
  logic [19:0]        f_high_offset;
  logic [19:0]        f_high_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      f_live <= 1'b0;
    end else if (en) begin
      f_live <= e_live;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      f_first       <= e_first;
      f_last        <= e_last;
      f_slot        <= e_slot;
      f_level       <= e_level;
      f_valid       <= e_valid;
      f_symbols     <= e_symbols;
      f_weight      <= e_weight;
      f_span        <= e_span;
      f_next_span   <= e_next_span;
      f_pass        <= e_pass;
      f_symbol      <= e_symbol;
      f_high_valid  <= e_high_valid;
      f_square_low  <= 21'(e_weight * e_square[11:0]) + 21'({e_metric[5:0], 6'd0});
      f_square_high <= 21'(e_weight * e_square[23:12]) + 21'(e_metric[19:6]);
      f_low_step    <= (low_step < 0) ? 20'd0 : 20'(low_step);
      f_high_offset <= (high_offset < 0) ? 20'd0 : 20'(high_offset);
      f_high_step   <= (high_step < 0) ? 20'd0 : 20'(high_step);
    end
  end

  // FRONTIER METRICS
  // D + (w d^2 >> 6) is (64 D + w d^2) >> 6, so the parent metric joins the products in the stage
  // before, and each frontier is one sum of the halves and its offset.
  logic [34:0] low_sum;
  logic [34:0] high_sum;

  assign low_sum  = 35'({f_square_high, 12'd0}) + 35'(f_square_low);
  assign high_sum = 35'({f_square_high, 12'd0}) + 35'(f_square_low) + 35'({f_high_offset, 6'd0});

  assign out_live        = f_live;
  assign out_first       = f_first;
  assign out_last        = f_last;
  assign out_slot        = f_slot;
  assign out_level       = f_level;
  assign out_valid       = f_valid;
  assign out_symbols     = f_symbols;
  assign out_pass        = f_pass;
  assign out_low_symbol  = f_symbol;
  assign out_low_metric  = (low_sum[34:26] != '0) ? 20'hfffff : low_sum[25:6];
  assign out_low_step    = f_low_step;
  assign out_high_valid  = f_high_valid && f_valid;
  assign out_high_metric = (high_sum[34:26] != '0) ? 20'hfffff : high_sum[25:6];
  assign out_high_step   = f_high_step;
  assign out_weight      = f_weight;
  assign out_span        = f_span;
  assign out_next_span   = f_next_span;

endmodule
