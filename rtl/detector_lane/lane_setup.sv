// Parent setup shared by the four I levels or the four Q levels: centre, first child, frontier metrics and steps.
module lane_setup #(
  parameter bit CENTRE = 1'b1,          // I levels: form the centre from Z and the decided symbols
  parameter int SYMBOLS = 30
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               en,

  // TONE CONTEXT, BY LEVEL PAIR
  // The level sizes, weight and Rp are read one cycle after a parent enters, and Z three.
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

  // The part of a parent record that every stage hands on unchanged
  typedef struct packed {
    logic               first;
    logic               last;
    logic [3:0]         slot;
    logic [2:0]         level;
    logic               valid;
    logic [19:0]        metric;
    logic [SYMBOLS-1:0] symbols;
    logic [7:0]         weight;
    logic [4:0]         span;
    logic [4:0]         next_span;
  } record_t;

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

  // Stages a, s, d, e and g hold their records and the fields they hand on inverted, and every
  // reader inverts them back. The kit's flops have only a QN output, so a link between two true
  // registers needs an inverter, and a link between a true and an inverted one needs none.

  // INPUT REGISTER
  logic               r_live;
  record_t            r;
  logic [11:0]        r_centre;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_live <= 1'b0;
    end else if (en) begin
      r_live <= in_live;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      r.first     <= in_first;
      r.last      <= in_last;
      r.slot      <= in_slot;
      r.level     <= in_level;
      r.valid     <= in_valid;
      r.metric    <= in_metric;
      r.symbols   <= in_symbols;
      r.weight    <= in_weight;
      r.span      <= in_span;
      r.next_span <= '0;
      r_centre    <= in_centre;
    end
  end

  // Record entering the first-child stage
  logic               c_live;
  record_t            c;
  logic signed [11:0] c_centre;
  logic [11:0]        c_pass;

  if (CENTRE) begin : g_centre
    // SYMBOLS
    // Slot s holds stream 3 - s, whose symbol indices u stand for a = 2u - (M-1). A slot is used from
    // level pair s + 1 on, and feeds zeros before.
    logic [1:0]         pair;
    logic [23:0]        bits;
    logic [71:0]        rp;
    logic [SYMBOLS-1:0] decided;
    logic [2:0][5:0]    symbol_i;
    logic [2:0][5:0]    symbol_q;

    assign pair    = r.level[2:1];
    assign bits    = context_bits[pair];
    assign decided = r.symbols;

    // Slot s is read only from pair s + 1 on, so slot 2 takes pair 3's Rp without a select and
    // slot 1 chooses between pairs 2 and 3. A slot that is not used has a = 0. Rp is selected
    // here and registered, because the select in front of the products missed timing once
    // placed.
    assign rp[23:0]  = (pair == 2'd1) ? context_rp[1][23:0] :
                       (pair == 2'd2) ? context_rp[2][23:0] : context_rp[3][23:0];
    assign rp[47:24] = pair[0] ? context_rp[3][47:24] : context_rp[2][47:24];
    assign rp[71:48] = context_rp[3][71:48];

    always_comb begin
      for (int s = 0; s < 3; s++) begin
        if (2'(s) < pair) begin
          symbol_i[s] = 6'({decided[10*s +: 5], 1'b0}) - 6'(span_of(bits[6*s +: 3]));
          symbol_q[s] = 6'({decided[10*s + 5 +: 5], 1'b0}) - 6'(span_of(bits[6*s + 3 +: 3]));
        end else begin
          symbol_i[s] = '0;
          symbol_q[s] = '0;
        end
      end
    end

    logic               a_live;
    record_t            a;              // held inverted
    logic [1:0]         a_pair;
    logic [71:0]        a_rp;
    logic [2:0][5:0]    a_symbol_i;
    logic [2:0][5:0]    a_symbol_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        a_live <= 1'b0;
      end else if (en) begin
        a_live <= r_live;
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        a           <= ~r;
        a.weight    <= ~context_weight[pair];
        a.span      <= ~span_of(bits[3*r.level +: 3]);
        a.next_span <= ~span_of(bits[3*r.level + 3 +: 3]);
        a_pair      <= pair;
        a_rp        <= rp;
        a_symbol_i  <= symbol_i;
        a_symbol_q  <= symbol_q;
      end
    end

    // PRODUCTS
    logic             p_live;
    record_t          p;
    logic [1:0]       p_pair;
    logic [2:0][16:0] re_re;          // Rp re times a_i
    logic [2:0][16:0] im_im;          // Rp im times a_q
    logic [2:0][16:0] re_im;          // Rp re times a_q
    logic [2:0][16:0] im_re;          // Rp im times a_i

    always_ff @(posedge clk) begin
      if (reset) begin
        p_live <= 1'b0;
      end else if (en) begin
        p_live <= a_live;
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        p      <= ~a;
        p_pair <= a_pair;
        for (int s = 0; s < 3; s++) begin
          re_re[s] <= $signed(a_rp[24*s +: 12]) * $signed(a_symbol_i[s]);
          im_im[s] <= $signed(a_rp[24*s + 12 +: 12]) * $signed(a_symbol_q[s]);
          re_im[s] <= $signed(a_rp[24*s +: 12]) * $signed(a_symbol_q[s]);
          im_re[s] <= $signed(a_rp[24*s + 12 +: 12]) * $signed(a_symbol_i[s]);
        end
      end
    end

    // CENTRE SUM
    logic [27:0]        z;
    logic signed [22:0] sum_re;
    logic signed [22:0] sum_im;

    assign z = context_z[p_pair];

    always_comb begin
      sum_re = 23'($signed(z[13:0])) <<< 1;
      sum_im = 23'($signed(z[27:14])) <<< 1;
      for (int s = 0; s < 3; s++) begin
        sum_re = sum_re - 23'($signed(re_re[s])) + 23'($signed(im_im[s]));
        sum_im = sum_im - 23'($signed(re_im[s])) - 23'($signed(im_re[s]));
      end
    end

    logic               s_live;
    record_t            s_record;       // held inverted
    logic signed [22:0] s_re;
    logic signed [22:0] s_im;

    always_ff @(posedge clk) begin
      if (reset) begin
        s_live <= 1'b0;
      end else if (en) begin
        s_live <= p_live;
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        s_record <= ~p;
        s_re     <= sum_re;
        s_im     <= sum_im;
      end
    end

    // QUANTIZED CENTRE
    logic               b_live;
    record_t            b;
    logic signed [11:0] b_centre;
    logic [11:0]        b_pass;

    always_ff @(posedge clk) begin
      if (reset) begin
        b_live <= 1'b0;
      end else if (en) begin
        b_live <= s_live;
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        b        <= ~s_record;
        b_centre <= quantize(s_re);
        b_pass   <= quantize(s_im);
      end
    end

    assign c_live   = b_live;
    assign c        = b;
    assign c_centre = b_centre;
    assign c_pass   = b_pass;
  end else begin : g_passed
    assign c_live   = r_live;
    assign c        = r;
    assign c_centre = r_centre;
    assign c_pass   = '0;
  end

  // FIRST CHILD
  // Symbol index u stands for a = 2u - (M-1), so the distance of u is c + 16 (M-1) - 32 u.
  logic signed [7:0]  nearest;
  logic               d_live;
  record_t            d;                // held inverted
  logic [11:0]        d_pass;           // held inverted
  logic [4:0]         d_symbol;         // held inverted
  logic signed [12:0] d_distance;
  logic               d_high_valid;     // held inverted

  assign nearest = 8'(c_centre >>> 5) + 8'((6'(c.span) + 6'd1) >> 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      d_live <= 1'b0;
    end else if (en) begin
      d_live <= c_live;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      d      <= ~c;
      d_pass <= ~c_pass;
      if (c.span == 5'd0) begin
        d_symbol     <= '1;
        d_distance   <= 13'(c_centre);
        d_high_valid <= 1'b1;
      end else if (nearest < 0) begin
        d_symbol     <= '1;
        d_distance   <= 13'(c_centre) + 13'({c.span, 4'd0});
        d_high_valid <= 1'b0;
      end else if (nearest > 8'(c.span)) begin
        d_symbol     <= ~c.span;
        d_distance   <= 13'(c_centre) - 13'({c.span, 4'd0});
        d_high_valid <= 1'b1;
      end else begin
        d_symbol     <= ~nearest[4:0];
        d_distance   <= 13'($signed({1'b0, c_centre[4:0]})) - 13'sd16;
        d_high_valid <= nearest[4:0] == c.span;
      end
    end
  end

  // SQUARE AND WEIGHTED DISTANCE, BY HALVES OF THE DISTANCE
  // d = 64 dh + dl with dl the six low bits, so d^2 = 64 d dh + d dl and w d = 64 w dh + w dl.
  logic signed [6:0]  distance_low;
  logic signed [6:0]  distance_high;
  logic               h_live;
  record_t            h;
  logic [11:0]        h_pass;
  logic [4:0]         h_symbol;
  logic               h_high_valid;
  logic signed [19:0] h_square_low;
  logic signed [19:0] h_square_high;
  logic signed [15:0] h_weighted_low;
  logic signed [15:0] h_weighted_high;

  assign distance_low  = $signed({1'b0, d_distance[5:0]});
  assign distance_high = d_distance[12:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      h_live <= 1'b0;
    end else if (en) begin
      h_live <= d_live;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      h               <= ~d;
      h_pass          <= ~d_pass;
      h_symbol        <= ~d_symbol;
      h_high_valid    <= ~d_high_valid;
      h_square_low    <= d_distance * distance_low;
      h_square_high   <= d_distance * distance_high;
      h_weighted_low  <= $signed({1'b0, ~d.weight}) * distance_low;
      h_weighted_high <= $signed({1'b0, ~d.weight}) * distance_high;
    end
  end

  logic               e_live;
  record_t            e;                // held inverted
  logic [11:0]        e_pass;           // held inverted
  logic [4:0]         e_symbol;         // held inverted
  logic               e_high_valid;     // held inverted
  logic [23:0]        e_square;
  logic signed [21:0] e_weighted;

  always_ff @(posedge clk) begin
    if (reset) begin
      e_live <= 1'b0;
    end else if (en) begin
      e_live <= h_live;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      e            <= ~h;
      e_pass       <= ~h_pass;
      e_symbol     <= ~h_symbol;
      e_high_valid <= ~h_high_valid;
      e_square     <= 24'((26'(h_square_high) <<< 6) + 26'(h_square_low));
      e_weighted   <= (22'(h_weighted_high) <<< 6) + 22'(h_weighted_low);
    end
  end

  // WEIGHT TIMES SQUARE, BY HALVES OF THE WEIGHT
  // g(d) = (w d^2) >> 6 moves to g(d + 32) = g(d) + w (d + 16) and to g(d - 32) = g(d) + w (16 - d),
  // and each further step grows by 32 w. A step is never used where its value would be negative.
  logic signed [22:0] low_step;
  logic signed [22:0] high_offset;
  logic signed [22:0] high_step;

  // Each half of the weight takes d^2 as four shifted rows, which map to two carry-save levels and
  // one adder. The kit's Booth mapping of the same product was 90 ps slower unplaced.
  logic [7:0]  row_weight;
  logic [27:0] product_high;
  logic [27:0] product_low;

  assign row_weight = ~e.weight;

  always_comb begin
    product_high = '0;
    product_low  = '0;
    for (int b = 0; b < 4; b++) begin
      product_high = product_high + ((28'(e_square) << b) & {28{row_weight[4 + b]}});
      product_low  = product_low + ((28'(e_square) << b) & {28{row_weight[b]}});
    end
  end

  assign low_step    = 23'(e_weighted) + 23'({row_weight, 4'd0});
  assign high_offset = 23'({row_weight, 4'd0}) - 23'(e_weighted);
  assign high_step   = 23'({row_weight, 5'd0}) + 23'({row_weight, 4'd0}) - 23'(e_weighted);

  logic               f_live;
  record_t            f;
  logic [11:0]        f_pass;
  logic [4:0]         f_symbol;
  logic               f_high_valid;
  logic [27:0]        f_product_high;   // weight bits 7:4 times d^2
  logic [27:0]        f_product_low;    // weight bits 3:0 times d^2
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
      f              <= ~e;
      f_pass         <= ~e_pass;
      f_symbol       <= ~e_symbol;
      f_high_valid   <= ~e_high_valid;
      f_product_high <= product_high;
      f_product_low  <= product_low;
      f_low_step     <= (low_step < 0) ? 20'd0 : 20'(low_step);
      f_high_offset  <= (high_offset < 0) ? 20'd0 : 20'(high_offset);
      f_high_step    <= (high_step < 0) ? 20'd0 : 20'(high_step);
    end
  end

  // FRONTIER METRICS
  // D + (w d^2 >> 6) is (64 D + w d^2) >> 6, so the parent metric joins the product sum.
  logic [34:0] low_sum;
  logic [34:0] high_sum;

  assign low_sum  = 35'({f.metric, 6'd0}) + 35'({f_product_high, 4'd0}) + 35'(f_product_low);
  assign high_sum = 35'({f.metric, 6'd0}) + 35'({f_product_high, 4'd0}) + 35'(f_product_low) +
                    35'({f_high_offset, 6'd0});

  logic               g_live;
  record_t            g;                // held inverted
  logic [11:0]        g_pass;           // the g stage is held inverted
  logic [4:0]         g_symbol;
  logic               g_high_valid;
  logic [19:0]        g_low_metric;
  logic [19:0]        g_high_metric;
  logic [19:0]        g_low_step;
  logic [19:0]        g_high_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      g_live <= 1'b0;
    end else if (en) begin
      g_live <= f_live;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      g             <= ~f;
      g_pass        <= ~f_pass;
      g_symbol      <= ~f_symbol;
      g_high_valid  <= !(f_high_valid && f.valid);
      g_low_metric  <= (low_sum[34:26] != '0) ? 20'h00000 : ~low_sum[25:6];
      g_high_metric <= (high_sum[34:26] != '0) ? 20'h00000 : ~high_sum[25:6];
      g_low_step    <= ~f_low_step;
      g_high_step   <= ~f_high_step;
    end
  end

  assign out_live        = g_live;
  assign out_first       = ~g.first;
  assign out_last        = ~g.last;
  assign out_slot        = ~g.slot;
  assign out_level       = ~g.level;
  assign out_valid       = ~g.valid;
  assign out_symbols     = ~g.symbols;
  assign out_pass        = ~g_pass;
  assign out_low_symbol  = ~g_symbol;
  assign out_low_metric  = ~g_low_metric;
  assign out_low_step    = ~g_low_step;
  assign out_high_valid  = ~g_high_valid;
  assign out_high_metric = ~g_high_metric;
  assign out_high_step   = ~g_high_step;
  assign out_weight      = ~g.weight;
  assign out_span        = ~g.span;
  assign out_next_span   = ~g.next_span;

endmodule
