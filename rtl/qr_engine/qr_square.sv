// Two-stage squarer of a signed value, sharing the middle product of its two halves.
module qr_square #(
  parameter int WIDTH = 17
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square   // valid one cycle after value
);

  // x**2 = high**2 * 2**16 + high * low * 2**9 + low**2, with high = x[WIDTH-1:8] signed
  logic signed [WIDTH-9:0]       high;
  logic signed [8:0]             low;
  logic signed [2*WIDTH-17:0]    high_square;
  logic signed [WIDTH:0]         middle;
  logic [15:0]                   low_square;

  assign high = value[WIDTH-1:8];
  assign low  = {1'b0, value[7:0]};

  always_ff @(posedge clk) begin
    high_square <= (2*WIDTH-16)'(product(10'(high), 10'(high)));
    middle      <= (WIDTH+1)'(product(10'(high), 10'(low)));
    low_square  <= 16'(product(10'(low), 10'(low)));
  end

  // The digit rows are summed as one addition. Written as a product, each square goes through
  // Yosys's Booth pass, whose final adder is a ripple chain.
  function automatic logic signed [19:0] product(logic signed [9:0] x, logic signed [9:0] y);
    logic [10:0]        digits;
    logic signed [19:0] row;
    logic signed [19:0] total;

    digits = {y, 1'b0};
    total  = '0;
    for (int k = 0; k < 5; k++) begin
      case (digits[2*k +: 3])
        3'b001, 3'b010: row = 20'(x) <<< (2*k);
        3'b011:         row = 20'(x) <<< (2*k + 1);
        3'b100:         row = -(20'(x) <<< (2*k + 1));
        3'b101, 3'b110: row = -(20'(x) <<< (2*k));
        default:        row = '0;
      endcase
      total = total + row;
    end
    return total;
  endfunction

  assign square = ((2*WIDTH)'(unsigned'(high_square)) << 16) + ((2*WIDTH)'(middle) << 9) + (2*WIDTH)'(low_square);

endmodule
