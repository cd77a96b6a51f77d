// Pivot column of one elimination step: energy, reciprocal square root, normalized column and rotation row.
module qr_pivot (
  input  logic        clk,
  input  logic [33:0] in_entry,     // working entry, Q in 33:17, I in 16:0
  input  logic [1:0]  in_step,
  input  logic [1:0]  in_row,
  output logic [23:0] q_entry,      // normalized entry, Q in 23:12, I in 11:0
  output logic [1:0]  q_step,
  output logic [1:0]  q_row,
  output logic [11:0] q_scale,      // Y of the step
  output logic [3:0]  q_shift,      // s of the step
  output logic [19:0] g_entry,      // rotation entry, Q in 19:10, I in 9:0
  output logic [1:0]  g_step,
  output logic [1:0]  g_row,
  output logic [7:0]  g_weight,     // W of the step
  output logic [3:0]  g_shift       // S + 3 of the step
);

  // COLUMN ENERGY
  logic [33:0]        square_i;
  logic [33:0]        square_q;
  logic [1:0]         square_row;
  logic [31:0]        energy;
  logic [1:0]         energy_row;

  qr_square u_square_i (
    .clk    (clk),
    .value  (in_entry[16:0]),
    .square (square_i)
  );

  qr_square u_square_q (
    .clk    (clk),
    .value  (in_entry[33:17]),
    .square (square_q)
  );

  always_ff @(posedge clk) begin
    square_row <= in_row;
  end

  // The sum restarts with row 0, so it holds the full energy while its row is 3.
  always_ff @(posedge clk) begin
    if (square_row == 2'd0) begin
      energy <= 32'(square_i) + 32'(square_q);
    end else begin
      energy <= energy + 32'(square_i) + 32'(square_q);
    end
    energy_row <= square_row;
  end

  // NORMALIZATION AND SEED LOOKUP
  logic [3:0]  pair;
  logic [15:0] mantissa;
  logic [14:0] root;
  logic [29:0] root_square;
  logic        seed_done;
  logic        seed_zero;
  logic [3:0]  seed_shift;
  logic [15:0] seed_mantissa;
  logic [14:0] seed_root;
  logic [29:0] seed_square;

  always_comb begin
    pair = 4'd0;
    for (int p = 1; p < 16; p++) begin
      if (energy[2*p+1 -: 2] != 2'b00) begin
        pair = 4'(p);
      end
    end
  end

  always_comb begin
    case (pair)
      4'd0:    mantissa = 16'(energy[1:0]) << 14;
      4'd1:    mantissa = 16'(energy[3:0]) << 12;
      4'd2:    mantissa = 16'(energy[5:0]) << 10;
      4'd3:    mantissa = 16'(energy[7:0]) << 8;
      4'd4:    mantissa = 16'(energy[9:0]) << 6;
      4'd5:    mantissa = 16'(energy[11:0]) << 4;
      4'd6:    mantissa = 16'(energy[13:0]) << 2;
      4'd7:    mantissa = energy[15:0];
      4'd8:    mantissa = energy[17:2];
      4'd9:    mantissa = energy[19:4];
      4'd10:   mantissa = energy[21:6];
      4'd11:   mantissa = energy[23:8];
      4'd12:   mantissa = energy[25:10];
      4'd13:   mantissa = energy[27:12];
      4'd14:   mantissa = energy[29:14];
      default: mantissa = energy[31:16];
    endcase
  end

  qr_rsqrt_table u_table (
    .index  (mantissa[15:10]),
    .root   (root),
    .square (root_square)
  );

  always_ff @(posedge clk) begin
    seed_done     <= (energy_row == 2'd3);
    seed_zero     <= (energy == 32'd0);
    seed_shift    <= pair;
    seed_mantissa <= mantissa;
    seed_root     <= root;
    seed_square   <= root_square;
  end

  // NEWTON STEP, ERROR TERM
  // e = (m * Y0 * Y0) >> 28 stays within 2**16 +- 1985, so its low 12 bits are e - 2**16.
  logic signed [46:0] error_product;
  logic               error_done;
  logic               error_zero;
  logic [3:0]         error_shift;
  logic [7:0]         error_weight;
  logic [14:0]        error_root;
  logic [11:0]        deviation;
  logic               deviation_done;
  logic               deviation_zero;
  logic [3:0]         deviation_shift;
  logic [7:0]         deviation_weight;
  logic [14:0]        deviation_root;

  qr_multiply #(.A_WIDTH(16), .B_WIDTH(30), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_error (
    .clk     (clk),
    .a       (seed_mantissa),
    .b       (seed_square),
    .product (error_product)
  );

  always_ff @(posedge clk) begin
    error_done   <= seed_done;
    error_zero   <= seed_zero;
    error_shift  <= seed_shift;
    error_weight <= seed_mantissa[15:8];
    error_root   <= seed_root;
  end

  always_ff @(posedge clk) begin
    deviation        <= error_product[39:28];
    deviation_done   <= error_done;
    deviation_zero   <= error_zero;
    deviation_shift  <= error_shift;
    deviation_weight <= error_weight;
    deviation_root   <= error_root;
  end

  // NEWTON STEP, SCALE
  // Y1 = (Y0 * (3 * 2**16 - e)) >> 17 = (Y0 * 2**17 - Y0 * (e - 2**16)) >> 17, then Y = rnd(Y1, 4).
  // Adding 2**20 before the cut rounds both shifts at once. The multiplier returns
  // 2**20 - Y0 * (e - 2**16), so the stage holds one addition.
  logic signed [27:0] correction;
  logic               newton_done;
  logic               newton_zero;
  logic [3:0]         newton_shift;
  logic [7:0]         newton_weight;
  logic [14:0]        newton_root;
  logic [32:0]        newton_value;
  logic [11:0]        scale;
  logic [3:0]         shift;
  logic [3:0]         stated;       // S + 3, as the factor word carries it
  logic [7:0]         weight;

  qr_multiply #(.A_WIDTH(15), .B_WIDTH(12), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .ROUND(20), .NEGATE(1'b1)) u_newton (
    .clk     (clk),
    .a       (deviation_root),
    .b       (deviation),
    .product (correction)
  );

  always_ff @(posedge clk) begin
    newton_done   <= deviation_done;
    newton_zero   <= deviation_zero;
    newton_shift  <= deviation_shift;
    newton_weight <= deviation_weight;
    newton_root   <= deviation_root;
  end

  assign newton_value = {newton_root, 17'd0} + 33'(correction);

  // Held for the four rows of the step, until the next step's energy is done.
  always_ff @(posedge clk) begin
    if (newton_done) begin
      scale  <= newton_zero ? 12'd0 : newton_value[32:21];
      shift  <= newton_zero ? 4'd0 : newton_shift;
      stated <= newton_zero ? 4'd3 : newton_shift;
      weight <= newton_zero ? 8'd0 : newton_weight;
    end
  end

  // NORMALIZED COLUMN
  logic [33:0]        column_entry;
  logic [3:0]         column_tags;
  logic signed [29:0] column_i;
  logic signed [29:0] column_q;
  logic [1:0]         column_step;
  logic [1:0]         column_row;
  logic [11:0]        column_scale;
  logic [3:0]         column_shift;
  logic [3:0]         column_stated;
  logic [7:0]         column_weight;
  logic [3:0]         q_stated;
  logic [7:0]         q_weight;

  // The column waits for its scale, which is ready 10 cycles after its first row.
  logic [37:0] column_waiting;
  logic [3:0]  next_shift;
  logic [3:0]  lift;

  qr_delay #(.WIDTH(38), .DEPTH(9)) u_column_delay (
    .clk (clk),
    .in  ({in_step, in_row, in_entry}),
    .out (column_waiting)
  );

  // The entry is raised by 15 - s before the product, so that rnd(a * Y, s + 1) becomes a fixed
  // cut of 16 bits. Every part is below 2**(s+1) in magnitude, so the raised part fits 17 bits.
  assign next_shift = newton_done ? (newton_zero ? 4'd0 : newton_shift) : shift;
  assign lift       = 4'd15 - next_shift;

  always_ff @(posedge clk) begin
    column_tags         <= column_waiting[37:34];
    column_entry[16:0]  <= column_waiting[16:0] << lift;
    column_entry[33:17] <= column_waiting[33:17] << lift;
  end

  qr_multiply #(.A_WIDTH(12), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .ROUND(15)) u_column_i (
    .clk     (clk),
    .a       (scale),
    .b       (column_entry[16:0]),
    .product (column_i)
  );

  qr_multiply #(.A_WIDTH(12), .B_WIDTH(17), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .ROUND(15)) u_column_q (
    .clk     (clk),
    .a       (scale),
    .b       (column_entry[33:17]),
    .product (column_q)
  );

  always_ff @(posedge clk) begin
    column_step   <= column_tags[3:2];
    column_row    <= column_tags[1:0];
    column_scale  <= scale;
    column_shift  <= shift;
    column_stated <= stated;
    column_weight <= weight;
  end

  always_ff @(posedge clk) begin
    q_entry[11:0]  <= 12'(column_i >>> 16);
    q_entry[23:12] <= 12'(column_q >>> 16);
    q_step         <= column_step;
    q_row          <= column_row;
    q_scale        <= column_scale;
    q_shift        <= column_shift;
    q_stated       <= column_stated;
    q_weight       <= column_weight;
  end

  // ROTATION ROW
  logic signed [24:0] rotation_i;
  logic signed [24:0] rotation_q;
  logic [1:0]         rotation_step;
  logic [1:0]         rotation_row;
  logic [7:0]         rotation_weight;
  logic [3:0]         rotation_shift;
  logic signed [25:0] biased_i;
  logic signed [25:0] biased_q;
  logic signed [13:0] coarse_i;
  logic signed [13:0] coarse_q;

  qr_multiply #(.A_WIDTH(12), .B_WIDTH(12), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) u_rotation_i (
    .clk     (clk),
    .a       (q_entry[11:0]),
    .b       (q_scale),
    .product (rotation_i)
  );

  qr_multiply #(.A_WIDTH(12), .B_WIDTH(12), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) u_rotation_q (
    .clk     (clk),
    .a       (q_entry[23:12]),
    .b       (q_scale),
    .product (rotation_q)
  );

  always_ff @(posedge clk) begin
    rotation_step   <= q_step;
    rotation_row    <= q_row;
    rotation_weight <= q_weight;
    rotation_shift  <= q_stated;
  end

  // The Q part is conj(q), so it is negated before rounding.
  assign biased_i = 26'(rotation_i) + 26'sd2048;
  assign biased_q = 26'sd2048 - 26'(rotation_q);
  assign coarse_i = 14'(biased_i >>> 12);
  assign coarse_q = 14'(biased_q >>> 12);

  always_ff @(posedge clk) begin
    g_entry[9:0]   <= saturate(coarse_i);
    g_entry[19:10] <= saturate(coarse_q);
    g_step         <= rotation_step;
    g_row          <= rotation_row;
    g_weight       <= rotation_weight;
    g_shift        <= rotation_shift;
  end

  function automatic logic [9:0] saturate(logic signed [13:0] value);
    if (value > 14'sd511) begin
      return 10'sd511;
    end
    if (value < -14'sd511) begin
      return -10'sd511;
    end
    return value[9:0];
  endfunction

endmodule
