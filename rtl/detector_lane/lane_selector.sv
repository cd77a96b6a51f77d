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

  localparam int DEPTH = (K > 1) ? $clog2(K) : 1;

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
  // Written once per parent, in the bank that the level keeps until its last step.
  logic [K-1:0][SYMBOLS-1:0]   even_symbols;
  logic [K-1:0][SYMBOLS-1:0]   odd_symbols;
  logic [K-1:0][PASS_BITS-1:0] even_pass;
  logic [K-1:0][PASS_BITS-1:0] odd_pass;

  always_ff @(posedge clk) begin
    if (en && load && !bank) begin
      even_symbols[load_slot] <= load_symbols;
      even_pass[load_slot]    <= (PASS > 0) ? load_pass : '0;
    end
    if (en && load && bank) begin
      odd_symbols[load_slot] <= load_symbols;
      odd_pass[load_slot]    <= (PASS > 0) ? load_pass : '0;
    end
  end

  // FRONTIERS
  logic [K-1:0]       low_valid;
  logic [K-1:0][4:0]  low_symbol;
  logic [K-1:0][19:0] low_metric;
  logic [K-1:0][19:0] low_step;
  logic [K-1:0]       high_valid;
  logic [K-1:0][4:0]  high_symbol;
  logic [K-1:0][19:0] high_metric;
  logic [K-1:0][19:0] high_step;
  logic [K-1:0]       low_first;        // the low frontier is on offer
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

  // OFFER TREE
  // Invalid offers lose, and the lower parent number wins a tie.
  logic [DEPTH:0][K-1:0]       tree_valid;
  logic [DEPTH:0][K-1:0][19:0] tree_metric;
  logic [DEPTH:0][K-1:0][3:0]  tree_parent;

  for (genvar p = 0; p < K; p++) begin : g_offer
    assign tree_valid[0][p]  = low_first[p] || high_valid[p];
    assign tree_metric[0][p] = low_first[p] ? low_metric[p] : high_metric[p];
    assign tree_parent[0][p] = 4'(p);
  end

  for (genvar n = 0; n < DEPTH; n++) begin : g_tree
    localparam int WIDTH = (K + (1 << n) - 1) >> n;

    for (genvar j = 0; j < K; j++) begin : g_node
      if (2 * j + 1 < WIDTH) begin : g_pair
        logic right;

        assign right = tree_valid[n][2*j+1] &&
                       (!tree_valid[n][2*j] || tree_metric[n][2*j+1] < tree_metric[n][2*j]);
        assign tree_valid[n+1][j]  = tree_valid[n][2*j] || tree_valid[n][2*j+1];
        assign tree_metric[n+1][j] = right ? tree_metric[n][2*j+1] : tree_metric[n][2*j];
        assign tree_parent[n+1][j] = right ? tree_parent[n][2*j+1] : tree_parent[n][2*j];
      end else if (2 * j < WIDTH) begin : g_single
        assign tree_valid[n+1][j]  = tree_valid[n][2*j];
        assign tree_metric[n+1][j] = tree_metric[n][2*j];
        assign tree_parent[n+1][j] = tree_parent[n][2*j];
      end else begin : g_empty
        assign tree_valid[n+1][j]  = 1'b0;
        assign tree_metric[n+1][j] = '0;
        assign tree_parent[n+1][j] = '0;
      end
    end
  end

  logic        winner_valid;
  logic [19:0] winner_metric;
  logic [3:0]  winner;

  assign winner_valid  = tree_valid[DEPTH][0];
  assign winner_metric = tree_metric[DEPTH][0];
  assign winner        = tree_parent[DEPTH][0];

  // ADVANCE
  // Each parent steps its offered side one point outwards from its own registers, beside the tree.
  for (genvar p = 0; p < K; p++) begin : g_parent
    logic        take;
    logic [19:0] taken_metric;
    logic [19:0] taken_step;
    logic [20:0] moved_sum;
    logic [20:0] step_sum;
    logic [19:0] moved_metric;
    logic [19:0] moved_step;
    logic        low_valid_next;
    logic        high_valid_next;
    logic [19:0] low_metric_next;
    logic [19:0] high_metric_next;
    logic        next_low_first;

    assign take             = busy && winner_valid && winner == 4'(p);
    assign taken_metric     = low_first[p] ? low_metric[p] : high_metric[p];
    assign taken_step       = low_first[p] ? low_step[p] : high_step[p];
    assign moved_sum        = 21'(taken_metric) + 21'(taken_step);
    assign step_sum         = 21'(taken_step) + 21'({weight, 5'd0});
    assign moved_metric     = moved_sum[20] ? 20'hfffff : moved_sum[19:0];
    assign moved_step       = step_sum[20] ? 20'hfffff : step_sum[19:0];
    assign low_valid_next   = low_first[p] ? low_valid[p] && low_symbol[p] != 5'd0 : low_valid[p];
    assign high_valid_next  = low_first[p] ? high_valid[p] : high_valid[p] && high_symbol[p] != span;
    assign low_metric_next  = low_first[p] ? moved_metric : low_metric[p];
    assign high_metric_next = low_first[p] ? high_metric[p] : moved_metric;
    assign next_low_first   = low_valid_next && (!high_valid_next || low_metric_next <= high_metric_next);

    always_ff @(posedge clk) begin
      if (en && copy) begin
        low_valid[p]   <= staged_valid[p];
        low_symbol[p]  <= staged_symbol[p];
        low_metric[p]  <= staged_low_metric[p];
        low_step[p]    <= staged_low_step[p];
        high_valid[p]  <= staged_high_valid[p];
        high_symbol[p] <= staged_symbol[p] + 5'd1;
        high_metric[p] <= staged_high_metric[p];
        high_step[p]   <= staged_high_step[p];
        low_first[p]   <= staged_valid[p];
      end else if (en && take) begin
        low_first[p]   <= next_low_first;
        if (low_first[p]) begin
          low_valid[p]  <= low_valid_next;
          low_symbol[p] <= low_symbol[p] - 5'd1;
          low_metric[p] <= moved_metric;
          low_step[p]   <= moved_step;
        end else begin
          high_valid[p]  <= high_valid_next;
          high_symbol[p] <= high_symbol[p] + 5'd1;
          high_metric[p] <= moved_metric;
          high_step[p]   <= moved_step;
        end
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
  logic [4:0]             winner_symbol;
  logic [SYMBOLS-1:0]     parent_symbols;
  logic [PASS_BITS-1:0]   parent_pass;
  logic [OUT_SYMBOLS-1:0] placed;

  assign winner_symbol  = low_first[winner] ? low_symbol[winner] : high_symbol[winner];
  assign parent_symbols = active_bank ? odd_symbols[winner] : even_symbols[winner];
  assign parent_pass    = active_bank ? odd_pass[winner] : even_pass[winner];

  always_comb begin
    placed = OUT_SYMBOLS'(parent_symbols);
    for (int e = 0; 5 * e + 5 <= OUT_SYMBOLS; e++) begin
      if (level == 3'(e)) begin
        placed[5*e +: 5] = winner_symbol;
      end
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
      out_first   <= step == 4'd0;
      out_last    <= step == 4'(K - 1);
      out_slot    <= step;
      out_level   <= level + 3'd1;
      out_valid   <= winner_valid;
      out_metric  <= winner_metric;
      out_symbols <= placed;
      out_centre  <= parent_pass;
      out_weight  <= weight;
      out_span    <= next_span;
    end
  end

endmodule
