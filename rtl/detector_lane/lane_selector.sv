// K-best selection for four tree levels in turn, one survivor a cycle, from each parent's two frontiers.
module lane_selector #(
  parameter int K = 4,
  parameter int PASS = 12,              // bits of centre handed on with each parent, 0 for none
  parameter int SYMBOLS = 30,           // parent symbols stored at load
  parameter int OUT_SYMBOLS = 35,
  localparam int PASS_BITS = (PASS > 0) ? PASS : 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   en,

  // PARENT RECORD
  input  logic                   load,
  input  logic                   load_first,
  input  logic                   load_last,
  input  logic [3:0]             load_slot,
  input  logic [2:0]             load_level,
  input  logic                   load_valid,
  input  logic [SYMBOLS-1:0]     load_symbols,
  input  logic [PASS_BITS-1:0]   load_pass,
  input  logic [4:0]             load_low_symbol,
  input  logic [19:0]            load_low_metric,
  input  logic [19:0]            load_low_step,
  input  logic                   load_high_valid,
  input  logic [19:0]            load_high_metric,
  input  logic [19:0]            load_high_step,
  input  logic [7:0]             load_weight,
  input  logic [4:0]             load_span,
  input  logic [4:0]             load_next_span,

  // SURVIVOR STREAM
  output logic                   out_live,
  output logic                   out_first,
  output logic                   out_last,
  output logic [3:0]             out_slot,
  output logic [2:0]             out_level,
  output logic                   out_valid,
  output logic [19:0]            out_metric,
  output logic [OUT_SYMBOLS-1:0] out_symbols,
  output logic [PASS_BITS-1:0]   out_centre,
  output logic [7:0]             out_weight,       // the level's constants, handed to the Q level
  output logic [4:0]             out_span
);

  // STAGING
  // A level's parents are written here while the previous level steps, and all move to the
  // frontier registers in the cycle after the last one.
  logic [K-1:0]       staged_valid;
  logic [K-1:0][4:0]  staged_symbol;
  logic [K-1:0][19:0] staged_low_metric;
  logic [K-1:0][19:0] staged_low_step;
  logic [K-1:0]       staged_high_valid;
  logic [K-1:0][19:0] staged_high_metric;
  logic [K-1:0][19:0] staged_high_step;
  logic [7:0]         staged_weight;
  logic [4:0]         staged_span;
  logic [4:0]         staged_next_span;
  logic [2:0]         staged_level;
  logic               staged_bank;
  logic               bank;
  logic               copy;

  assign bank = load_first ? !staged_bank : staged_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy <= 1'b0;
    end else if (en) begin
      copy <= load && load_last;
    end
  end

  always_ff @(posedge clk) begin
    if (en && load) begin
      staged_valid[load_slot]       <= load_valid;
      staged_symbol[load_slot]      <= load_low_symbol;
      staged_low_metric[load_slot]  <= load_low_metric;
      staged_low_step[load_slot]    <= load_low_step;
      staged_high_valid[load_slot]  <= load_high_valid;
      staged_high_metric[load_slot] <= load_high_metric;
      staged_high_step[load_slot]   <= load_high_step;
      staged_bank                   <= bank;
    end
    if (en && load && load_first) begin
      staged_weight    <= load_weight;
      staged_span      <= load_span;
      staged_next_span <= load_next_span;
      staged_level     <= load_level;
    end
  end

  // PAYLOAD
  // Written once per parent, in the bank that the level keeps until the cycle after its last
  // step, where the survivor's payload is read. Each write waits a cycle in a register, because the
  // level two ahead starts to load the same bank in the cycle of that last step.
  logic [K-1:0][SYMBOLS-1:0]   even_symbols;   // banks held inverted
  logic [K-1:0][SYMBOLS-1:0]   odd_symbols;
  logic [K-1:0][PASS_BITS-1:0] even_pass;
  logic [K-1:0][PASS_BITS-1:0] odd_pass;
  logic                        write;
  logic                        write_bank;
  logic [3:0]                  write_slot;
  logic [SYMBOLS-1:0]          write_symbols;
  logic [PASS_BITS-1:0]        write_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
    end else if (en) begin
      write <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      write_bank    <= bank;
      write_slot    <= load_slot;
      write_symbols <= load_symbols;
      write_pass    <= (PASS > 0) ? load_pass : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (en && write && !write_bank) begin
      even_symbols[write_slot] <= ~write_symbols;
      even_pass[write_slot]    <= ~write_pass;
    end
    if (en && write && write_bank) begin
      odd_symbols[write_slot] <= ~write_symbols;
      odd_pass[write_slot]    <= ~write_pass;
    end
  end

  // FRONTIERS
  // Each parent keeps the side on offer and the other side, so that the offer compares read
  // registers without a side select. A parent's low side is on offer after the copy when it is valid.
  logic [K-1:0]       offer_low;        // the low side is on offer
  logic [K-1:0]       offer_valid;
  logic [K-1:0][4:0]  offer_symbol;
  logic [K-1:0][19:0] offer_metric;
  logic [K-1:0][19:0] offer_step;
  logic [K-1:0][19:0] offer_moved;      // metric of the offered side one point further out
  logic [K-1:0]       other_valid;
  logic [K-1:0][4:0]  other_symbol;
  logic [K-1:0][19:0] other_metric;
  logic [K-1:0][19:0] other_step;
  logic [7:0]         weight;
  logic [4:0]         span;
  logic [4:0]         next_span;
  logic [2:0]         level;
  logic               active_bank;

  // STEP CONTROL
  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
    end else if (en) begin
      if (copy) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(K - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  function automatic logic [19:0] add_saturated(input logic [19:0] left, input logic [19:0] right);
    logic [20:0] sum;
    sum = 21'(left) + 21'(right);
    return sum[20] ? 20'hfffff : sum[19:0];
  endfunction

  // OFFERS
  // Every pair of offers is compared at once, so that the winner is one compare deep. An invalid
  // offer loses and the lower parent wins a tie. With no valid offer no parent is picked, and the
  // survivor record is invalid with metric and symbols of 0.
  logic [K-1:0][K-1:0] beats;           // beats[p][q]: offer p goes before offer q
  logic [K-1:0]        best;

  for (genvar p = 0; p < K; p++) begin : g_row
    for (genvar q = 0; q < K; q++) begin : g_pair
      if (q == p) begin : g_self
        assign beats[p][q] = offer_valid[p];
      end else if (q > p) begin : g_above
        assign beats[p][q] = offer_valid[p] && !(offer_valid[q] && offer_metric[q] < offer_metric[p]);
      end else begin : g_below
        assign beats[p][q] = offer_valid[p] && (!offer_valid[q] || offer_metric[p] < offer_metric[q]);
      end
    end
    assign best[p] = &beats[p];
  end

  logic        winner_valid;
  logic [19:0] winner_metric;

  assign winner_valid = |best;

  always_comb begin
    winner_metric = '0;
    for (int p = 0; p < K; p++) begin
      winner_metric = winner_metric | (offer_metric[p] & {20{best[p]}});
    end
  end

  // ADVANCE
  // A take moves the offered side one point outwards. The sides swap when the other one is now
  // nearer, the low side winning a tie. Staying adds the step and 32 w in one sum, which saturates
  // as the two saturated sums would, because every term is unsigned. Each parent keeps its own copy
  // of the weight beside its adders. An invalid parent's copy is 0, which it never uses, so that
  // synthesis does not merge the copies into one register that drives every parent.
  for (genvar p = 0; p < K; p++) begin : g_parent
    logic [7:0]  increment;             // the level's weight, or 0 for an invalid parent
    logic        take;
    logic        moved_valid;
    logic [4:0]  moved_symbol;
    logic [19:0] moved_step;
    logic [21:0] further_sum;
    logic [19:0] further;
    logic [19:0] switched;
    logic        swap;

    assign take         = busy && best[p];
    assign moved_valid  = offer_valid[p] && offer_symbol[p] != (offer_low[p] ? 5'd0 : span);
    assign moved_symbol = offer_low[p] ? offer_symbol[p] - 5'd1 : offer_symbol[p] + 5'd1;
    assign moved_step   = add_saturated(offer_step[p], {increment, 5'd0});
    assign further_sum  = 22'(offer_moved[p]) + 22'(offer_step[p]) + 22'({increment, 5'd0});
    assign further      = (further_sum[21:20] != 2'd0) ? 20'hfffff : further_sum[19:0];
    assign switched     = copy ? add_saturated(staged_low_metric[p], staged_low_step[p])
                               : add_saturated(other_metric[p], other_step[p]);
    assign swap         = offer_low[p] ? !(moved_valid && (!other_valid[p] || offer_moved[p] <= other_metric[p]))
                                       : other_valid[p] && (!moved_valid || other_metric[p] <= offer_moved[p]);

    // The next contents of each side are chosen beside the offer compares, so that a take only
    // enables the registers, one mux from their inputs.
    logic        offer_load;
    logic        other_load;
    logic        next_offer_valid;
    logic [4:0]  next_offer_symbol;
    logic [19:0] next_offer_metric;
    logic [19:0] next_offer_step;
    logic [19:0] next_offer_moved;
    logic        next_other_valid;
    logic [4:0]  next_other_symbol;
    logic [19:0] next_other_metric;
    logic [19:0] next_other_step;

    assign offer_load = en && (copy || take);
    assign other_load = en && (copy || (take && swap));

    always_comb begin
      if (copy) begin
        next_offer_valid  = staged_valid[p];
        next_offer_symbol = staged_symbol[p];
        next_offer_metric = staged_low_metric[p];
        next_offer_step   = staged_low_step[p];
        next_offer_moved  = switched;
        next_other_valid  = staged_high_valid[p];
        next_other_symbol = staged_symbol[p] + 5'd1;
        next_other_metric = staged_high_metric[p];
        next_other_step   = staged_high_step[p];
      end else if (swap) begin
        next_offer_valid  = other_valid[p];
        next_offer_symbol = other_symbol[p];
        next_offer_metric = other_metric[p];
        next_offer_step   = other_step[p];
        next_offer_moved  = switched;
        next_other_valid  = moved_valid;
        next_other_symbol = moved_symbol;
        next_other_metric = offer_moved[p];
        next_other_step   = moved_step;
      end else begin
        next_offer_valid  = moved_valid;
        next_offer_symbol = moved_symbol;
        next_offer_metric = offer_moved[p];
        next_offer_step   = moved_step;
        next_offer_moved  = further;
        next_other_valid  = other_valid[p];
        next_other_symbol = other_symbol[p];
        next_other_metric = other_metric[p];
        next_other_step   = other_step[p];
      end
    end

    always_ff @(posedge clk) begin
      if (en && copy) begin
        increment <= staged_valid[p] ? staged_weight : 8'd0;
      end
      if (offer_load) begin
        offer_valid[p]  <= next_offer_valid;
        offer_symbol[p] <= next_offer_symbol;
        offer_metric[p] <= next_offer_metric;
        offer_step[p]   <= next_offer_step;
        offer_moved[p]  <= next_offer_moved;
      end
      if (other_load) begin
        offer_low[p]    <= copy ? staged_valid[p] : !offer_low[p];
        other_valid[p]  <= next_other_valid;
        other_symbol[p] <= next_other_symbol;
        other_metric[p] <= next_other_metric;
        other_step[p]   <= next_other_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en && copy) begin
      weight      <= staged_weight;
      span        <= staged_span;
      next_span   <= staged_next_span;
      level       <= staged_level;
      active_bank <= staged_bank;
    end
  end

  // SURVIVOR OUT
  // The winner is registered with its symbol, and its payload is read from the bank in the next
  // cycle, so that the offer compares do not also drive the payload select. The survivor's symbols
  // and centre reach the next unit's input register without a register of their own.
  logic [K-1:0]           out_parent;
  logic [4:0]             out_symbol;
  logic [2:0]             out_place;        // the level whose symbol the survivor adds
  logic                   out_bank;
  logic [4:0]             winner_symbol;
  logic [SYMBOLS-1:0]     parent_symbols;
  logic [PASS_BITS-1:0]   parent_pass;

  // The survivor's fields are held inverted, so that both their sources and the next unit's input
  // register take a flop's QN without an inverter.
  logic                   out_first_n;
  logic                   out_last_n;
  logic [3:0]             out_slot_n;
  logic [2:0]             out_level_n;
  logic                   out_valid_n;
  logic [19:0]            out_metric_n;
  logic [7:0]             out_weight_n;
  logic [4:0]             out_span_n;

  always_comb begin
    winner_symbol = '0;
    for (int p = 0; p < K; p++) begin
      winner_symbol = winner_symbol | (offer_symbol[p] & {5{best[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_live <= 1'b0;
    end else if (en) begin
      out_live <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (en && busy) begin
      out_first_n  <= step != 4'd0;
      out_last_n   <= step != 4'(K - 1);
      out_slot_n   <= ~step;
      out_level_n  <= ~(level + 3'd1);
      out_valid_n  <= !winner_valid;
      out_metric_n <= ~winner_metric;
      out_parent   <= best;
      out_symbol   <= winner_symbol;
      out_place    <= level;
      out_bank     <= active_bank;
      out_weight_n <= ~weight;
      out_span_n   <= ~next_span;
    end
  end

  assign out_first  = !out_first_n;
  assign out_last   = !out_last_n;
  assign out_slot   = ~out_slot_n;
  assign out_level  = ~out_level_n;
  assign out_valid  = !out_valid_n;
  assign out_metric = ~out_metric_n;
  assign out_weight = ~out_weight_n;
  assign out_span   = ~out_span_n;

  always_comb begin
    parent_symbols = '0;
    parent_pass    = '0;
    for (int p = 0; p < K; p++) begin
      if (out_parent[p]) begin
        parent_symbols = parent_symbols | ~(out_bank ? odd_symbols[p] : even_symbols[p]);
        parent_pass    = parent_pass | ~(out_bank ? odd_pass[p] : even_pass[p]);
      end
    end
  end

  always_comb begin
    out_symbols = OUT_SYMBOLS'(parent_symbols);
    for (int e = 0; 5 * e + 5 <= OUT_SYMBOLS; e++) begin
      if (out_place == 3'(e)) begin
        out_symbols[5*e +: 5] = out_symbol;
      end
    end
  end

  assign out_centre = parent_pass;

endmodule
