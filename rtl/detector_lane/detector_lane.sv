// Detector lane: factor memory, rotation, K-best tree search and max-log soft bits.
module detector_lane #(
  // Survivor count, 4 to 12. The lane takes a tone every 16 cycles at K = 4 and every 3K + 12 cycles
  // above, because the two setup units and the two selectors each serve four levels of K parents.
  parameter int K = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fac_valid,
  input  logic [127:0] fac_data,
  input  logic [1:0]   fac_column,
  input  logic [8:0]   fac_addr,
  input  logic         fac_tag,
  output logic         fac_ack,
  output logic         fac_ack_tag,

  input  logic         vec_valid,
  input  logic [95:0]  vec_data,
  input  logic [8:0]   vec_addr,
  input  logic [29:0]  vec_format,
  output logic         vec_credit,

  output logic         out_valid,
  output logic [59:0]  out_data,
  output logic         out_last,
  input  logic         out_credit,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // SCHEDULE
  // Cycles are counted from the factor read of a tone. Its root enters the I setup unit at ROOT, each
  // I level takes I_LATENCY cycles to its first survivor and each Q level Q_LATENCY. The frame is the
  // shortest at which the four windows of K cycles of every shared unit never overlap.
  localparam int ROOT = 14;
  localparam int I_LATENCY = K + 12;
  localparam int Q_LATENCY = K + 8;
  localparam int STREAM_LATENCY = I_LATENCY + Q_LATENCY;

  function automatic int frame_length();
    int points [4];
    int gap;
    int distance;
    for (int length = (4 * K > 16) ? 4 * K : 16; length < 256; length++) begin
      for (int i = 0; i < 4; i++) begin
        points[i] = (i * STREAM_LATENCY) % length;
      end
      gap = length;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j) begin
            distance = (points[j] - points[i] + length) % length;
            if (distance < gap) begin
              gap = distance;
            end
          end
        end
      end
      if (gap >= K) begin
        return length;
      end
    end
    return 0;
  endfunction

  localparam int FRAME = frame_length();
  localparam int FIFO_DEPTH = 4;

  // A context chain is read by K records from cycle START on. Its source holds the tone from cycle
  // LOW to HIGH, and it shifts at the latest phase that still lets its last stage cover the reads.
  function automatic int chain_stages(input int start, input int low, input int high);
    if (start >= low && start + K - 1 <= high) begin
      return 0;
    end
    for (int j = 1; j < 16; j++) begin
      for (int c = high; c >= low; c--) begin
        if (c + 1 + (j - 1) * FRAME <= start && start + K - 1 <= c + j * FRAME) begin
          return j;
        end
      end
    end
    return 0;
  endfunction

  function automatic int chain_phase(input int start, input int low, input int high);
    for (int j = 1; j < 16; j++) begin
      for (int c = high; c >= low; c--) begin
        if (c + 1 + (j - 1) * FRAME <= start && start + K - 1 <= c + j * FRAME) begin
          return c % FRAME;
        end
      end
    end
    return 0;
  endfunction

  // Tap of a chain that shifts at PHASE which covers the reads, 0 for the source itself, -1 for none
  function automatic int tap_stage(input int start, input int low, input int high, input int phase);
    int load;
    if (start >= low && start + K - 1 <= high) begin
      return 0;
    end
    load = -1;
    for (int c = low; c <= high; c++) begin
      if (c % FRAME == phase) begin
        load = c;
      end
    end
    if (load < 0) begin
      return -1;
    end
    for (int j = 0; j < 16; j++) begin
      if (load + 1 + j * FRAME <= start && start + K - 1 <= load + (j + 1) * FRAME) begin
        return j + 1;
      end
    end
    return -1;
  endfunction

  function automatic int i_start(input int pair);
    return ROOT + pair * STREAM_LATENCY;
  endfunction

  function automatic int q_start(input int pair);
    return ROOT + pair * STREAM_LATENCY + I_LATENCY;
  endfunction

  localparam int SOFT_START = ROOT + 4 * STREAM_LATENCY;

  // Sources: the vector and format from the read to the next one, the factor word from its capture,
  // the scaled weights three cycles after, and Z from the cycle after its rounding.
  localparam int FORMAT_LOW = 1;
  localparam int WORD_LOW = 2;
  localparam int WEIGHT_LOW = 5;
  localparam int SOURCE_HIGH = FRAME;
  localparam int Z_LOW = 17;
  localparam int Z_HIGH = FRAME + 16;

  assign scan_out = '0;

  // RESET
  logic rst_n_port;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    reset      <= ~rst_n_port;
  end

  // PORT REGISTERS
  logic         fac_valid_q;
  logic [127:0] fac_data_q;
  logic [1:0]   fac_column_q;
  logic [8:0]   fac_addr_q;
  logic         fac_tag_q;
  logic         vec_valid_q;
  logic [95:0]  vec_data_q;
  logic [8:0]   vec_addr_q;
  logic [29:0]  vec_format_q;
  logic         out_credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fac_valid_q  <= 1'b0;
      vec_valid_q  <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      fac_valid_q  <= fac_valid;
      vec_valid_q  <= vec_valid;
      out_credit_q <= out_credit;
    end
  end

  always_ff @(posedge clk) begin
    fac_data_q   <= fac_data;
    fac_column_q <= fac_column;
    fac_addr_q   <= fac_addr;
    fac_tag_q    <= fac_tag;
    vec_data_q   <= vec_data;
    vec_addr_q   <= vec_addr;
    vec_format_q <= vec_format;
  end

  // HOLD
  // The whole schedule stops while the output FIFO could overflow, one cycle ahead because
  // the hold is registered. Port registers, factor writes and the read capture keep running.
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic       en;
  logic       push;
  logic       push_q;
  logic       send;

  always_ff @(posedge clk) begin
    if (reset) begin
      en <= 1'b1;
    end else begin
      en <= fifo_count_next <= 3'(FIFO_DEPTH - 2);
    end
  end

  // Each unit takes its own copy of the hold, so that no one register drives every flop. Each copy
  // keeps its own FIFO count, because synthesis merges registers that share their inputs.
  logic [9:0] unit_en;

  for (genvar u = 0; u < 10; u++) begin : g_hold
    logic [2:0] count;
    logic [2:0] count_next;

    assign count_next = count + 3'(push_q) - 3'(send);

    always_ff @(posedge clk) begin
      if (reset) begin
        count      <= '0;
        unit_en[u] <= 1'b1;
      end else begin
        count      <= count_next;
        unit_en[u] <= count_next <= 3'(FIFO_DEPTH - 2);
      end
    end
  end

  // FRAME PHASE
  logic [5:0] phase;
  logic [5:0] phase_next;

  assign phase_next = !en ? phase : (phase == 6'(FRAME - 1)) ? 6'd0 : phase + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // VECTOR BUFFER
  logic [1:0][134:0] buffer;            // held inverted
  logic [1:0]   buffer_count;
  logic         buffer_head;
  logic         buffer_tail;
  logic         read;
  logic [134:0] head;
  logic [1:0]   buffer_count_next;

  // A tone is read at phase 0 of a running frame while a vector waits. The read is decided a cycle
  // ahead into a register from the next hold, phase and count, because it drives the enables and
  // addresses of all eight macros across the band.
  assign buffer_count_next = buffer_count + 2'(vec_valid_q) - 2'(read);
  assign head              = ~buffer[buffer_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      read <= 1'b0;
    end else begin
      read <= (fifo_count_next <= 3'(FIFO_DEPTH - 2)) && phase_next == 6'd0 && buffer_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      vec_credit   <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      vec_credit   <= read;
      if (vec_valid_q) begin
        buffer_tail <= ~buffer_tail;
      end
      if (read) begin
        buffer_head <= ~buffer_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vec_valid_q) begin
      buffer[buffer_tail] <= ~{vec_format_q, vec_addr_q, vec_data_q};
    end
  end

  // TONE UNDER ROTATION
  logic        tone_valid;
  logic [95:0] tone_vector;
  logic [29:0] tone_format;

  always_ff @(posedge clk) begin
    if (reset) begin
      tone_valid <= 1'b0;
    end else if (en && phase == 6'd0) begin
      tone_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      tone_vector <= head[95:0];
      tone_format <= head[134:105];
    end
  end

  // FACTOR COLUMNS
  logic [3:0][127:0] column_word;
  logic [3:0][3:0]   column_exponent;
  logic [3:0][7:0]   column_weight;
  logic [3:0][27:0]  column_z;
  logic [3:0]        written;

  for (genvar c = 0; c < 4; c++) begin : g_column
    lane_column #(
      .FRAME (FRAME)
    ) u_column (
      .clk           (clk),
      .reset         (reset),
      .en            (unit_en[c]),
      .write_load    (fac_valid_q && fac_column_q == 2'(c)),
      .write_data    (fac_data_q),
      .write_address (fac_addr_q),
      .written       (written[c]),
      .read          (read),
      .read_address  (head[104:96]),
      .vector        (tone_vector),
      .word          (column_word[c]),
      .z             (column_z[c])
    );

    assign column_exponent[c] = column_word[c][83:80];
    assign column_weight[c]   = column_word[c][91:84];
  end

  // ACKNOWLEDGE
  logic [3:0] written_mask;
  logic [3:0] written_all;
  logic       ack_tag;

  assign written_all = written_mask | written;

  always_ff @(posedge clk) begin
    if (fac_valid_q) begin
      ack_tag <= fac_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_mask <= '0;
      fac_ack      <= 1'b0;
    end else begin
      fac_ack     <= written_all == 4'b1111;
      fac_ack_tag <= ack_tag;
      if (written_all == 4'b1111) begin
        written_mask <= '0;
      end else begin
        written_mask <= written_all;
      end
    end
  end

  // TONE CONSTANTS
  logic [1:0]      stream_last;
  logic [3:0]      exponent_max;
  logic [3:0][3:0] exponent_used;
  logic [3:0]      used_q;
  logic [3:0][3:0] scale;
  logic [3:0][3:0] scale_q;
  logic [3:0]      scaled_q;
  logic [3:0][7:0] weight;
  logic [3:0][7:0] weight_q;
  logic [23:0]     level_bits;
  logic [15:0]     shifts;
  logic [143:0]    rp_all;

  function automatic logic [2:0] pam_bits(input logic [2:0] modulation);
    case (modulation)
      3'd0: return 3'd1;
      3'd1: return 3'd1;
      3'd2: return 3'd2;
      3'd3: return 3'd3;
      3'd4: return 3'd4;
      3'd5: return 3'd5;
      default: return 3'd0;
    endcase
  endfunction

  assign stream_last = tone_format[1:0];
  assign rp_all      = {column_word[3][127:92], column_word[2][127:92], column_word[1][127:92],
                        column_word[0][127:92]};

  always_comb begin
    exponent_max = '0;
    for (int k = 0; k < 4; k++) begin
      if (exponent_used[k] > exponent_max) begin
        exponent_max = exponent_used[k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      scale[k] = exponent_max - exponent_used[k];
      weight[k] = scaled_q[k] ? column_weight[k] >> {scale_q[k], 1'b0} : 8'd0;
    end
    for (int e = 0; e < 8; e++) begin
      if (2'(3 - e / 2) > stream_last) begin
        level_bits[3*e +: 3] = 3'd0;
      end else if (e % 2 == 1 && tone_format[7*(3 - e / 2) + 2 +: 3] == 3'd0) begin
        level_bits[3*e +: 3] = 3'd0;
      end else begin
        level_bits[3*e +: 3] = pam_bits(tone_format[7*(3 - e / 2) + 2 +: 3]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      shifts[4*k +: 4] = tone_format[7*k + 5 +: 4];
    end
  end

  // The weights are scaled in three cycles ahead of their chains: the exponents of the streams in
  // use, their differences to the largest, and the variable shift. The format and the exponents
  // sit at opposite ends of the band, and two of these steps in one cycle missed timing once placed.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      used_q[k]        <= 2'(k) <= stream_last;
      exponent_used[k] <= (2'(k) <= stream_last) ? column_exponent[k] : 4'd0;
    end
    scale_q  <= scale;
    scaled_q <= used_q;
    weight_q <= weight;
  end

  // CONTEXT CHAINS
  // Level pair i holds stream 3 - i. Its I level reads Z, the Rp of the streams above, its weight
  // and the level sizes, and hands the weight and the size of its Q level on through the I selector.
  // The sizes and shifts run in one chain, tapped by every I level and read at its end by the soft
  // bits. An I level whose reads do not fit that chain's phase gets a chain of its own.
  localparam int SHARED_STAGES = chain_stages(SOFT_START, WORD_LOW, SOURCE_HIGH);
  localparam int SHARED_PHASE = chain_phase(SOFT_START, WORD_LOW, SOURCE_HIGH);

  logic [SHARED_STAGES:0][39:0] shared_taps;

  lane_delay #(
    .WIDTH  (40),
    .STAGES (SHARED_STAGES),
    .PHASE  (SHARED_PHASE)
  ) u_constants (
    .clk   (clk),
    .en    (unit_en[9]),
    .phase (phase),
    .in    ({shifts, level_bits}),
    .taps  (shared_taps)
  );

  logic [3:0][27:0] i_z;
  logic [3:0][71:0] i_rp;
  logic [3:0][23:0] i_bits;
  logic [3:0][7:0]  i_weight;

  for (genvar i = 0; i < 4; i++) begin : g_context
    localparam int START = i_start(i) + 1;
    localparam int Z_START = i_start(i) + 3;
    localparam int Z_STAGES = chain_stages(Z_START, Z_LOW, Z_HIGH);
    localparam int WORD_STAGES = chain_stages(START, WORD_LOW, SOURCE_HIGH);
    localparam int WORD_PHASE = chain_phase(START, WORD_LOW, SOURCE_HIGH);
    localparam int WEIGHT_STAGES = chain_stages(START, WEIGHT_LOW, SOURCE_HIGH);
    localparam int WEIGHT_PHASE = chain_phase(START, WEIGHT_LOW, SOURCE_HIGH);
    localparam int TAP = tap_stage(START, WORD_LOW, SOURCE_HIGH, SHARED_PHASE);

    logic [Z_STAGES:0][27:0]   z_taps;
    logic [WEIGHT_STAGES:0][7:0] weight_taps;

    lane_delay #(
      .WIDTH  (28),
      .STAGES (Z_STAGES),
      .PHASE  (chain_phase(Z_START, Z_LOW, Z_HIGH))
    ) u_z (
      .clk   (clk),
      .en    (unit_en[9]),
      .phase (phase),
      .in    (column_z[3 - i]),
      .taps  (z_taps)
    );

    lane_delay #(
      .WIDTH  (8),
      .STAGES (WEIGHT_STAGES),
      .PHASE  (WEIGHT_PHASE)
    ) u_weight (
      .clk   (clk),
      .en    (unit_en[9]),
      .phase (phase),
      .in    (weight_q[3 - i]),
      .taps  (weight_taps)
    );

    assign i_z[i]      = z_taps[Z_STAGES];
    assign i_weight[i] = weight_taps[WEIGHT_STAGES];

    if (TAP >= 0 && TAP <= SHARED_STAGES) begin : g_shared_bits
      assign i_bits[i] = shared_taps[TAP][23:0];
    end else begin : g_own_bits
      logic [WORD_STAGES:0][23:0] bits_taps;

      lane_delay #(
        .WIDTH  (24),
        .STAGES (WORD_STAGES),
        .PHASE  (WORD_PHASE)
      ) u_bits (
        .clk   (clk),
        .en    (unit_en[9]),
        .phase (phase),
        .in    (level_bits),
        .taps  (bits_taps)
      );

      assign i_bits[i] = bits_taps[WORD_STAGES];
    end

    // Slot s of pair i is Rp[3-i][3-s]: entries 5, then 4 and 3, then 2, 1 and 0.
    if (i == 0) begin : g_no_rp
      assign i_rp[i] = '0;
    end else begin : g_rp
      localparam int BASE = (i == 1) ? 5 : (i == 2) ? 3 : 0;
      logic [24*i-1:0]                row;
      logic [WORD_STAGES:0][24*i-1:0] rp_taps;

      for (genvar s = 0; s < i; s++) begin : g_slot
        assign row[24*s +: 24] = rp_all[24*(BASE + i - 1 - s) +: 24];
      end

      lane_delay #(
        .WIDTH  (24 * i),
        .STAGES (WORD_STAGES),
        .PHASE  (WORD_PHASE)
      ) u_rp (
        .clk   (clk),
        .en    (unit_en[9]),
        .phase (phase),
        .in    (row),
        .taps  (rp_taps)
      );

      assign i_rp[i] = 72'(rp_taps[WORD_STAGES]);
    end
  end

  localparam int ROOT_STAGES = chain_stages(ROOT, FORMAT_LOW, SOURCE_HIGH);

  logic [ROOT_STAGES:0] root_taps;
  logic                 root_valid;
  logic [23:0]          soft_bits;
  logic [15:0]          soft_shifts;

  lane_delay #(
    .WIDTH  (1),
    .STAGES (ROOT_STAGES),
    .PHASE  (chain_phase(ROOT, FORMAT_LOW, SOURCE_HIGH))
  ) u_root_valid (
    .clk   (clk),
    .en    (unit_en[9]),
    .phase (phase),
    .in    (tone_valid),
    .taps  (root_taps)
  );

  assign root_valid                 = root_taps[ROOT_STAGES];
  assign {soft_shifts, soft_bits} = shared_taps[SHARED_STAGES];

  // ROOT STREAM
  // K records a frame, only the first holding a path (the root, metric 0).
  logic       root_live;
  logic [3:0] root_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      root_live <= 1'b0;
      root_slot <= '0;
    end else if (en) begin
      if (phase == 6'((ROOT - 1) % FRAME)) begin
        root_live <= 1'b1;
        root_slot <= '0;
      end else if (root_live) begin
        root_slot <= root_slot + 4'd1;
        if (root_slot == 4'(K - 1)) begin
          root_live <= 1'b0;
        end
      end
    end
  end

  // TREE
  // The I unit and selector serve levels 0, 2, 4 and 6, the Q unit and selector levels 1, 3, 5 and 7.
  // Survivors of level 7 go to the soft bits while the next tone's root enters the I unit.
  logic        i_in_live;
  logic        i_in_first;
  logic        i_in_last;
  logic [3:0]  i_in_slot;
  logic [2:0]  i_in_level;
  logic        i_in_valid;
  logic [19:0] i_in_metric;
  logic [29:0] i_in_symbols;

  logic        q_live;
  logic        q_first;
  logic        q_last;
  logic [3:0]  q_slot;
  logic [2:0]  q_level;
  logic        q_valid;
  logic [19:0] q_metric;
  logic [39:0] q_symbols;

  assign i_in_live    = root_live || (q_live && q_level != 3'd0);
  assign i_in_first   = root_live ? root_slot == 4'd0 : q_first;
  assign i_in_last    = root_live ? root_slot == 4'(K - 1) : q_last;
  assign i_in_slot    = root_live ? root_slot : q_slot;
  assign i_in_level   = root_live ? 3'd0 : q_level;
  assign i_in_valid   = root_live ? root_slot == 4'd0 && root_valid : q_valid;
  assign i_in_metric  = root_live ? 20'd0 : q_metric;
  assign i_in_symbols = root_live ? 30'd0 : q_symbols[29:0];

  // I levels
  logic        ia_live;
  logic        ia_first;
  logic        ia_last;
  logic [3:0]  ia_slot;
  logic [2:0]  ia_level;
  logic        ia_valid;
  logic [29:0] ia_symbols;
  logic [11:0] ia_pass;
  logic [4:0]  ia_low_symbol;
  logic [19:0] ia_low_metric;
  logic [19:0] ia_low_step;
  logic        ia_high_valid;
  logic [19:0] ia_high_metric;
  logic [19:0] ia_high_step;
  logic [7:0]  ia_weight;
  logic [4:0]  ia_span;
  logic [4:0]  ia_next_span;

  lane_setup #(
    .CENTRE  (1'b1),
    .SYMBOLS (30)
  ) u_i_setup (
    .clk             (clk),
    .reset           (reset),
    .en              (unit_en[4]),
    .context_z       (i_z),
    .context_rp      (i_rp),
    .context_bits    (i_bits),
    .context_weight  (i_weight),
    .in_live         (i_in_live),
    .in_first        (i_in_first),
    .in_last         (i_in_last),
    .in_slot         (i_in_slot),
    .in_level        (i_in_level),
    .in_valid        (i_in_valid),
    .in_metric       (i_in_metric),
    .in_symbols      (i_in_symbols),
    .in_centre       (12'd0),
    .in_weight       (8'd0),
    .in_span         (5'd0),
    .out_live        (ia_live),
    .out_first       (ia_first),
    .out_last        (ia_last),
    .out_slot        (ia_slot),
    .out_level       (ia_level),
    .out_valid       (ia_valid),
    .out_symbols     (ia_symbols),
    .out_pass        (ia_pass),
    .out_low_symbol  (ia_low_symbol),
    .out_low_metric  (ia_low_metric),
    .out_low_step    (ia_low_step),
    .out_high_valid  (ia_high_valid),
    .out_high_metric (ia_high_metric),
    .out_high_step   (ia_high_step),
    .out_weight      (ia_weight),
    .out_span        (ia_span),
    .out_next_span   (ia_next_span)
  );

  logic        i_live;
  logic        i_first;
  logic        i_last;
  logic [3:0]  i_slot;
  logic [2:0]  i_level;
  logic        i_valid;
  logic [19:0] i_metric;
  logic [34:0] i_symbols;
  logic [11:0] i_centre;
  logic [7:0]  i_weight_out;
  logic [4:0]  i_span_out;

  lane_selector #(
    .K           (K),
    .PASS        (12),
    .SYMBOLS     (30),
    .OUT_SYMBOLS (35)
  ) u_i_selector (
    .clk              (clk),
    .reset            (reset),
    .en               (unit_en[5]),
    .load             (ia_live),
    .load_first       (ia_first),
    .load_last        (ia_last),
    .load_slot        (ia_slot),
    .load_level       (ia_level),
    .load_valid       (ia_valid),
    .load_symbols     (ia_symbols),
    .load_pass        (ia_pass),
    .load_low_symbol  (ia_low_symbol),
    .load_low_metric  (ia_low_metric),
    .load_low_step    (ia_low_step),
    .load_high_valid  (ia_high_valid),
    .load_high_metric (ia_high_metric),
    .load_high_step   (ia_high_step),
    .load_weight      (ia_weight),
    .load_span        (ia_span),
    .load_next_span   (ia_next_span),
    .out_live         (i_live),
    .out_first        (i_first),
    .out_last         (i_last),
    .out_slot         (i_slot),
    .out_level        (i_level),
    .out_valid        (i_valid),
    .out_metric       (i_metric),
    .out_symbols      (i_symbols),
    .out_centre       (i_centre),
    .out_weight       (i_weight_out),
    .out_span         (i_span_out)
  );

  // Q levels
  logic        qa_live;
  logic        qa_first;
  logic        qa_last;
  logic [3:0]  qa_slot;
  logic [2:0]  qa_level;
  logic        qa_valid;
  logic [34:0] qa_symbols;
  logic [4:0]  qa_low_symbol;
  logic [19:0] qa_low_metric;
  logic [19:0] qa_low_step;
  logic        qa_high_valid;
  logic [19:0] qa_high_metric;
  logic [19:0] qa_high_step;
  logic [7:0]  qa_weight;
  logic [4:0]  qa_span;

  lane_setup #(
    .CENTRE  (1'b0),
    .SYMBOLS (35)
  ) u_q_setup (
    .clk             (clk),
    .reset           (reset),
    .en              (unit_en[6]),
    .context_z       ('0),
    .context_rp      ('0),
    .context_bits    ('0),
    .context_weight  ('0),
    .in_live         (i_live),
    .in_first        (i_first),
    .in_last         (i_last),
    .in_slot         (i_slot),
    .in_level        (i_level),
    .in_valid        (i_valid),
    .in_metric       (i_metric),
    .in_symbols      (i_symbols),
    .in_centre       (i_centre),
    .in_weight       (i_weight_out),
    .in_span         (i_span_out),
    .out_live        (qa_live),
    .out_first       (qa_first),
    .out_last        (qa_last),
    .out_slot        (qa_slot),
    .out_level       (qa_level),
    .out_valid       (qa_valid),
    .out_symbols     (qa_symbols),
    .out_pass        (),
    .out_low_symbol  (qa_low_symbol),
    .out_low_metric  (qa_low_metric),
    .out_low_step    (qa_low_step),
    .out_high_valid  (qa_high_valid),
    .out_high_metric (qa_high_metric),
    .out_high_step   (qa_high_step),
    .out_weight      (qa_weight),
    .out_span        (qa_span),
    .out_next_span   ()
  );

  lane_selector #(
    .K           (K),
    .PASS        (0),
    .SYMBOLS     (35),
    .OUT_SYMBOLS (40)
  ) u_q_selector (
    .clk              (clk),
    .reset            (reset),
    .en               (unit_en[7]),
    .load             (qa_live),
    .load_first       (qa_first),
    .load_last        (qa_last),
    .load_slot        (qa_slot),
    .load_level       (qa_level),
    .load_valid       (qa_valid),
    .load_symbols     (qa_symbols),
    .load_pass        (1'b0),
    .load_low_symbol  (qa_low_symbol),
    .load_low_metric  (qa_low_metric),
    .load_low_step    (qa_low_step),
    .load_high_valid  (qa_high_valid),
    .load_high_metric (qa_high_metric),
    .load_high_step   (qa_high_step),
    .load_weight      (qa_weight),
    .load_span        (qa_span),
    .load_next_span   (5'd0),
    .out_live         (q_live),
    .out_first        (q_first),
    .out_last         (q_last),
    .out_slot         (q_slot),
    .out_level        (q_level),
    .out_valid        (q_valid),
    .out_metric       (q_metric),
    .out_symbols      (q_symbols),
    .out_centre       (),
    .out_weight       (),
    .out_span         ()
  );

  // SOFT BITS
  logic [59:0] push_data;
  logic        push_last;
  logic [59:0] push_data_q;             // held inverted
  logic        push_last_q;             // held inverted

  lane_soft #(
    .K (K)
  ) u_soft (
    .clk            (clk),
    .reset          (reset),
    .en             (unit_en[8]),
    .context_bits   (soft_bits),
    .context_shifts (soft_shifts),
    .in_live        (q_live && q_level == 3'd0),
    .in_first       (q_first),
    .in_last        (q_last),
    .in_valid       (q_valid),
    .in_metric      (q_metric),
    .in_symbols     (q_symbols),
    .push           (push),
    .push_data      (push_data),
    .push_last      (push_last)
  );

  // OUTPUT FIFO AND CREDIT
  logic [FIFO_DEPTH-1:0][60:0] fifo;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [3:0]  credit;
  logic [59:0] out_data_n;
  logic        out_last_n;

  // The soft-bit beat is registered before the FIFO. The hold still acts in time, because a beat
  // pushed in the cycle of the hold decision then takes the fourth entry. The beat register and the
  // output register hold their bits inverted, so that the FIFO and the port take a flop's QN.
  always_ff @(posedge clk) begin
    if (reset) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    push_data_q <= ~push_data;
    push_last_q <= ~push_last;
  end

  assign send            = fifo_count != 3'd0 && credit != 4'd0;
  assign fifo_count_next = fifo_count + 3'(push_q) - 3'(send);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
      credit     <= 4'd8;
      out_valid  <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      credit     <= credit + 4'(out_credit_q) - 4'(send);
      out_valid  <= send;
      if (push_q) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (send) begin
        fifo_head <= fifo_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_q) begin
      fifo[fifo_tail] <= ~{push_last_q, push_data_q};
    end
    if (send) begin
      out_data_n <= ~fifo[fifo_head][59:0];
      out_last_n <= ~fifo[fifo_head][60];
    end
  end

  assign out_data = ~out_data_n;
  assign out_last = ~out_last_n;

endmodule
