// Two-stage multiplier that registers each 8-bit slice of b times a in carry-save form and adds the slices in the next cycle.
module qr_multiply #(
  parameter int A_WIDTH  = 12,
  parameter int B_WIDTH  = 17,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int ROUND    = -1,    // bit of a constant 1 added to the product, none when negative
  parameter bit NEGATE   = 1'b0   // the product is -a * b
) (
  input  logic                              clk,
  input  logic [A_WIDTH-1:0]                a,
  input  logic [B_WIDTH-1:0]                b,
  output logic signed [A_WIDTH+B_WIDTH:0]   product   // valid one cycle after a and b
);

  // The top slice of b keeps up to 9 bits, so a 17-bit b takes two slices.
  localparam int SLICES = (B_WIDTH + 6) / 8;
  localparam int SPAN   = 8 * SLICES + 1;
  localparam int WIDTH  = A_WIDTH + B_WIDTH + 1;

  logic signed [A_WIDTH:0] a_extended;
  logic [SPAN:0]           b_extended;
  logic [WIDTH-1:0]        saved_sum [SLICES];
  logic [WIDTH-1:0]        saved_carry [SLICES];

  // OPERAND EXTENSION
  if (A_SIGNED) begin : g_a_signed
    assign a_extended = {a[A_WIDTH-1], a};
  end else begin : g_a_unsigned
    assign a_extended = {1'b0, a};
  end

  if (B_SIGNED) begin : g_b_signed
    assign b_extended = {{(SPAN + 1 - B_WIDTH){b[B_WIDTH-1]}}, b};
  end else begin : g_b_unsigned
    assign b_extended = {{(SPAN + 1 - B_WIDTH){1'b0}}, b};
  end

  // PARTIAL PRODUCTS
  // Each slice is five radix-4 digit rows at their final weight, summed modulo 2**WIDTH, so the
  // slices' sum and carry words add up to the exact product. A negative row is the inverted
  // magnitude, and its +1 goes into unit_row, a sixth row of single bits. Every row has its sign
  // bit inverted and is not extended, and the constant OFFSET takes the 2**(ROW-1) of each row
  // back off.
  localparam int ROW = A_WIDTH + 2;

  function automatic logic [WIDTH-1:0] row_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < SLICES; j++) begin
      for (int k = 0; k < 5; k++) begin
        total = total - (WIDTH'(1) << (ROW - 1 + 8*j + 2*k));
      end
    end
    if (ROUND >= 0) begin
      total = total + (WIDTH'(1) << ROUND);
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = row_offset();

  // OFFSET rides in the unit row of slice 0, clear of its +1 bits.
  if ((OFFSET & WIDTH'(9'h155)) != '0) begin : g_offset_check
    $error("OFFSET meets a +1 bit of slice 0");
  end

  for (genvar j = 0; j < SLICES; j++) begin : g_slice
    logic [9:0]       b_part;
    logic [10:0]      digits;
    logic [WIDTH-1:0] row [5];
    logic [WIDTH-1:0] unit_row;
    logic [WIDTH-1:0] sum_low;
    logic [WIDTH-1:0] carry_low;
    logic [WIDTH-1:0] sum_high;
    logic [WIDTH-1:0] carry_high;
    logic [WIDTH-1:0] sum_middle;
    logic [WIDTH-1:0] carry_middle;
    logic [4:0]       negative;

    // Only the top slice carries the sign of b, the lower slices are unsigned.
    if (j == SLICES - 1) begin : g_top
      assign b_part = b_extended[8*j+9:8*j];
    end else begin : g_low
      assign b_part = {2'b00, b_extended[8*j+7:8*j]};
    end

    assign digits = {b_part, 1'b0};

    for (genvar k = 0; k < 5; k++) begin : g_row
      logic [2:0]     digit;
      logic [ROW-1:0] magnitude;
      logic           minus;

      assign digit = digits[2*k +: 3];
      if (NEGATE) begin : g_negated
        assign minus = !digit[2] && (digit[1] || digit[0]);
      end else begin : g_plain
        assign minus = digit[2] && !(digit[1] && digit[0]);
      end

      always_comb begin
        case (digit)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = ROW'(a_extended);
          3'b011, 3'b100:                 magnitude = ROW'(a_extended) << 1;
          default:                        magnitude = '0;
        endcase
      end

      assign row[k]      = WIDTH'(magnitude ^ {!minus, {(ROW - 1){minus}}}) << (8*j + 2*k);
      assign negative[k] = minus;
    end

    always_comb begin
      unit_row = (j == 0) ? OFFSET : '0;
      for (int k = 0; k < 5; k++) begin
        unit_row[8*j + 2*k] = negative[k];
      end
    end

    // CARRY-SAVE TREE
    always_comb begin
      sum_low      = row[0] ^ row[1] ^ row[2];
      carry_low    = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
      sum_high     = row[3] ^ row[4] ^ unit_row;
      carry_high   = ((row[3] & row[4]) | (row[3] & unit_row) | (row[4] & unit_row)) << 1;
      sum_middle   = sum_low ^ carry_low ^ sum_high;
      carry_middle = ((sum_low & carry_low) | (sum_low & sum_high) | (carry_low & sum_high)) << 1;
    end

    always_ff @(posedge clk) begin
      saved_sum[j]   <= sum_middle ^ carry_middle ^ carry_high;
      saved_carry[j] <= ((sum_middle & carry_middle) | (sum_middle & carry_high) | (carry_middle & carry_high)) << 1;
    end
  end

  // SUM
  always_comb begin
    product = '0;
    for (int j = 0; j < SLICES; j++) begin
      product = product + saved_sum[j] + saved_carry[j];
    end
  end

endmodule
