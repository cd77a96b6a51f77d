// Two-stage multiplier that registers the products of a with 8-bit slices of b and adds them in the next cycle.
module qr_multiply #(
  parameter int A_WIDTH  = 12,
  parameter int B_WIDTH  = 17,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1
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
  localparam int PART   = A_WIDTH + 11;

  logic signed [A_WIDTH:0] a_extended;
  logic [SPAN:0]           b_extended;
  logic signed [WIDTH-1:0] term [SLICES];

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
  // Each slice is taken as five radix-4 digits, and their rows are summed with a plain adder
  // expression. Written as a product, the slice goes through Yosys's Booth pass, whose final
  // adder is a ripple chain that the prefix map never sees.
  for (genvar j = 0; j < SLICES; j++) begin : g_slice
    logic [9:0]             b_part;
    logic [10:0]            digits;
    logic signed [PART-1:0] row [5];
    logic signed [PART-1:0] partial;

    // Only the top slice carries the sign of b, the lower slices are unsigned.
    if (j == SLICES - 1) begin : g_top
      assign b_part = b_extended[8*j+9:8*j];
    end else begin : g_low
      assign b_part = {2'b00, b_extended[8*j+7:8*j]};
    end

    assign digits = {b_part, 1'b0};

    for (genvar k = 0; k < 5; k++) begin : g_row
      always_comb begin
        case (digits[2*k +: 3])
          3'b001, 3'b010: row[k] = PART'(a_extended) <<< (2*k);
          3'b011:         row[k] = PART'(a_extended) <<< (2*k + 1);
          3'b100:         row[k] = -(PART'(a_extended) <<< (2*k + 1));
          3'b101, 3'b110: row[k] = -(PART'(a_extended) <<< (2*k));
          default:        row[k] = '0;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      partial <= row[0] + row[1] + row[2] + row[3] + row[4];
    end

    assign term[j] = WIDTH'(partial) <<< (8 * j);
  end

  // SUM
  always_comb begin
    product = '0;
    for (int k = 0; k < SLICES; k++) begin
      product = product + term[k];
    end
  end

endmodule
