// Max-log soft bits over the final survivor list, packed ten to a beat in tone order.
module lane_soft #(
  parameter int K = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        en,

  input  logic [23:0] context_bits,
  input  logic [15:0] context_shifts,

  input  logic        in_live,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_valid,
  input  logic [19:0] in_metric,
  input  logic [39:0] in_symbols,

  output logic        push,
  output logic [59:0] push_data,
  output logic        push_last
);

  // Output order: stream 0 I and Q, then stream 1, and so on, against the tree's level numbers.
  localparam int ORDER [8] = '{6, 7, 4, 5, 2, 3, 0, 1};

  function automatic logic [39:0] labels(input logic [39:0] symbols, input logic [23:0] bits);
    logic [39:0] result;
    logic [4:0]  gray;
    int          width;
    result = '0;
    for (int e = 0; e < 8; e++) begin
      gray  = symbols[5*e +: 5] ^ (symbols[5*e +: 5] >> 1);
      width = int'(bits[3*e +: 3]);
      for (int b = 0; b < 5; b++) begin
        if (b < width) begin
          result[5*e + b] = gray[width - 1 - b];
        end
      end
    end
    return result;
  endfunction

  // rnd(d, s) and rnd(-d, s) share one shift, taken in two steps. The first keeps d >> (s - 1),
  // or 2d for s = 0, held at 127, and whether the bits below it are all 0. With h = 2**(s-1),
  // rnd(d, s) = (d + h) >> s is then half of that value plus one, and rnd(-d, s) is one less
  // exactly when the value is odd and the bits below it are 0. A held value rounds to at least
  // 64, so both results saturate as they would from the whole difference.
  function automatic logic [7:0] shift_part(input logic [19:0] delta, input logic [3:0] shift);
    logic [20:0] shifted;
    logic        below;
    if (shift == 4'd0) begin
      shifted = {delta, 1'b0};
      below   = 1'b1;
    end else begin
      shifted = 21'(delta >> (shift - 4'd1));
      below   = (delta & ((20'd1 << (shift - 4'd1)) - 20'd1)) == 20'd0;
    end
    return {below, (shifted > 21'd127) ? 7'd127 : shifted[6:0]};
  endfunction

  function automatic logic [11:0] round_both(input logic [7:0] part);
    logic [6:0] rounded;
    logic [6:0] lower;
    rounded = 7'((8'(part[6:0]) + 8'd1) >> 1);
    lower   = (part[0] && part[7]) ? rounded - 7'd1 : rounded;
    return {(lower > 7'd31) ? 6'h21 : 6'(-lower[5:0]), (rounded > 7'd31) ? 6'd31 : rounded[5:0]};
  endfunction

  // SCAN
  // The list arrives in metric order, so for each bit the first path that differs from the best
  // one gives the other minimum, and the best path gives its own.
  logic [23:0] tone_bits;               // held inverted
  logic [15:0] tone_shifts;             // held inverted
  logic [19:0] best_metric;
  logic [39:0] best_labels;
  logic        best_valid;

  logic        scan_update;
  logic        scan_clear;
  logic        scan_last;
  logic [19:0] scan_delta;
  logic [39:0] scan_differs;

  logic        part_update;
  logic        part_clear;
  logic        part_last;
  logic [39:0] part_differs;            // held inverted
  logic [3:0][7:0] part;

  logic        round_update;
  logic        round_clear;
  logic        round_last;
  logic [39:0] round_differs;
  logic [3:0][5:0] round_up;
  logic [3:0][5:0] round_down;

  logic [39:0] found;
  logic [39:0][5:0] value;
  logic [39:0] held_labels;             // held inverted
  logic [23:0] held_bits;
  logic        held_valid;
  logic        scan_done;

  logic [39:0] path_labels;

  assign path_labels = labels(in_symbols, in_first ? context_bits : ~tone_bits);

  always_ff @(posedge clk) begin
    if (en && in_live && in_first) begin
      tone_bits   <= ~context_bits;
      tone_shifts <= ~context_shifts;
      best_metric <= in_metric;
      best_labels <= path_labels;
      best_valid  <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_update  <= 1'b0;
      scan_clear   <= 1'b0;
      scan_last    <= 1'b0;
      part_update  <= 1'b0;
      part_clear   <= 1'b0;
      part_last    <= 1'b0;
      round_update <= 1'b0;
      round_clear  <= 1'b0;
      round_last   <= 1'b0;
      scan_done    <= 1'b0;
    end else if (en) begin
      scan_update  <= in_live && in_valid && !in_first;
      scan_clear   <= in_live && in_first;
      scan_last    <= in_live && in_last;
      part_update  <= scan_update;
      part_clear   <= scan_clear;
      part_last    <= scan_last;
      round_update <= part_update;
      round_clear  <= part_clear;
      round_last   <= part_last;
      scan_done    <= round_last;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      scan_delta    <= in_metric - best_metric;
      scan_differs  <= path_labels ^ best_labels;
      part_differs  <= ~scan_differs;
      round_differs <= ~part_differs;
      for (int k = 0; k < 4; k++) begin
        part[k]                      <= shift_part(scan_delta, ~tone_shifts[4*k +: 4]);
        {round_down[k], round_up[k]} <= round_both(part[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      if (round_clear) begin
        found       <= '0;
        held_labels <= ~best_labels;
        held_bits   <= ~tone_bits;
        held_valid  <= best_valid;
      end else if (round_update) begin
        for (int n = 0; n < 40; n++) begin
          if (round_differs[n] && !found[n]) begin
            found[n] <= 1'b1;
            value[n] <= !held_labels[n] ? round_down[3 - n / 10] : round_up[3 - n / 10];
          end
        end
      end
    end
  end

  // FINAL VALUES
  // Packing ends before the next tone's scan clears the values, so it reads them in place.
  logic [39:0][5:0] final_value;
  logic [5:0]  total;
  logic        packing;
  logic [3:0]  pack_step;

  always_comb begin
    for (int n = 0; n < 40; n++) begin
      if (found[n]) begin
        final_value[n] = value[n];
      end else if (!held_labels[n]) begin
        final_value[n] = 6'h21;
      end else begin
        final_value[n] = 6'd31;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en && scan_done) begin
      total <= 6'(held_bits[2:0]) + 6'(held_bits[5:3]) + 6'(held_bits[8:6]) + 6'(held_bits[11:9]) +
               6'(held_bits[14:12]) + 6'(held_bits[17:15]) + 6'(held_bits[20:18]) + 6'(held_bits[23:21]);
    end
  end

  // BEAT BUILDER
  // One dimension a cycle, at most five soft bits, into a fifteen-slot accumulator. The width and
  // values of each dimension are picked a cycle ahead into registers, since the values hold still
  // from the end of the scan to the end of the packing.
  logic [14:0][5:0] slot;
  logic [14:0][5:0] slot_in;
  logic [3:0] count;
  logic [4:0] count_in;
  logic [1:0] beat;
  logic [2:0] width;
  logic [4:0][5:0] values;
  logic [2:0] pick_step;
  logic [2:0] pick_width;
  logic [4:0][5:0] pick_values;
  int         level;

  assign pick_step = scan_done ? 3'd0 : pack_step[2:0] + 3'd1;

  always_comb begin
    level = ORDER[pick_step];
    pick_width = held_bits[3*level +: 3];
    for (int i = 0; i < 5; i++) begin
      pick_values[i] = final_value[5*level + i];
    end
  end

  always_ff @(posedge clk) begin
    if (en && (scan_done || packing)) begin
      width  <= pick_width;
      values <= pick_values;
    end
  end

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      slot_in[j] = slot[j];
      for (int i = 0; i < 5; i++) begin
        if (i < int'(width) && j == int'(count) + i) begin
          slot_in[j] = values[i];
        end
      end
    end
    count_in = 5'(count) + 5'(width);
  end

  always_comb begin
    push      = 1'b0;
    push_last = 1'b0;
    for (int i = 0; i < 10; i++) begin
      push_data[6*i +: 6] = (pack_step == 4'd8) ? slot[i] : slot_in[i];
    end
    if (en && packing) begin
      if (pack_step == 4'd8) begin
        push      = count != 4'd0;
        push_last = 1'b1;
      end else begin
        push      = count_in >= 5'd10;
        push_last = 7'd10 * (7'(beat) + 7'd1) >= 7'(total);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packing <= 1'b0;
    end else if (en) begin
      if (scan_done) begin
        packing <= held_valid;
      end else if (pack_step == 4'd8) begin
        packing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      if (scan_done) begin
        pack_step <= '0;
        count     <= '0;
        beat      <= '0;
        for (int j = 0; j < 15; j++) begin
          slot[j] <= '0;
        end
      end else if (packing) begin
        pack_step <= pack_step + 4'd1;
        if (count_in >= 5'd10) begin
          count <= 4'(count_in - 5'd10);
          beat  <= beat + 2'd1;
          for (int j = 0; j < 15; j++) begin
            slot[j] <= (j < 5) ? slot_in[j + 10] : 6'd0;
          end
        end else begin
          count <= count_in[3:0];
          for (int j = 0; j < 15; j++) begin
            slot[j] <= slot_in[j];
          end
        end
      end
    end
  end

endmodule
