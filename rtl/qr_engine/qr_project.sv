// Projection of later columns on the normalized pivot and their update, with the products formed outside.
module qr_project #(
  parameter bit DIRECT = 1'b1             // the first later column meets q_entry as it leaves qr_pivot
) (
  input  logic               clk,
  input  logic [33:0]        in_entry,       // working entry a[j][i], Q in 33:17, I in 16:0
  input  logic [1:0]         in_step,
  input  logic [1:0]         in_column,
  input  logic [1:0]         in_row,
  input  logic [23:0]        q_entry,        // normalized pivot entry from qr_pivot
  input  logic               q_load,         // q_entry belongs to a step of this unit
  output logic [23:0]        project_pivot,  // operands of the projection products
  output logic [33:0]        project_value,
  input  logic signed [29:0] project_ii,     // their products, three cycles later
  input  logic signed [29:0] project_qq,
  input  logic signed [29:0] project_iq,
  input  logic signed [29:0] project_qi,
  output logic [23:0]        update_pivot,   // operands of the update products, eight cycles after in_entry
  output logic [33:0]        update_value,
  input  logic signed [29:0] update_ii,      // their products, three cycles later
  input  logic signed [29:0] update_qq,
  input  logic signed [29:0] update_iq,
  input  logic signed [29:0] update_qi,
  output logic [1:0]         scale_step,     // step whose Y and S are wanted on scale and shift
  input  logic [11:0]        scale,
  input  logic [3:0]         shift,
  output logic [33:0]        out_entry,      // updated entry, 12 cycles after in_entry
  output logic [1:0]         out_step,
  output logic [1:0]         out_column,
  output logic [1:0]         out_row,
  input  logic               pivot_pass,     // out_entry is the pivot column of the next cycle
  output logic [39:0]        pivot_entry,    // copy of out_entry with its tags, zero unless passed
  output logic               ready,          // r complete this cycle, I part on ready_value
  output logic [16:0]        ready_value,
  output logic [1:0]         ready_column,
  output logic [33:0]        projection,     // r, held for the four rows of the update
  output logic               held_fresh,     // first cycle of projection
  output logic [11:0]        held_scale,
  output logic [3:0]         held_shift,
  output logic [1:0]         held_step,
  output logic [1:0]         held_column
);

  // PIVOT RING
  // Four cycles after its arrival a pivot row is replayed from the ring for each later column.
  logic [23:0] ring [4];
  logic        first_column;
  logic        working;

  always_ff @(posedge clk) begin
    ring[0] <= q_load ? q_entry : ring[3];
    ring[1] <= ring[0];
    ring[2] <= ring[1];
    ring[3] <= ring[2];
  end

  assign first_column = DIRECT && (in_column == in_step + 2'd1);
  assign working      = (in_column > in_step);

  assign project_pivot = first_column ? q_entry : ring[3];
  assign project_value = in_entry;

  // PROJECTION
  // r = rnd(sum_i conj(q[i]) * a[i], 10)
  logic [1:0]         product_step;
  logic [1:0]         product_column;
  logic [1:0]         product_row;
  logic               product_working;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic [1:0]         sum_step;
  logic [1:0]         sum_column;
  logic [1:0]         sum_row;
  logic               sum_working;
  logic               sum_done;

  qr_delay #(.WIDTH(7), .DEPTH(3)) u_tag_delay (
    .clk (clk),
    .in  ({working, in_step, in_column, in_row}),
    .out ({product_working, product_step, product_column, product_row})
  );

  // The rounding constant seeds the sum at row 0. Only bits 26:10 are read, so the sums carry
  // no bit above 26.
  logic signed [26:0] base_i;
  logic signed [26:0] base_q;

  assign base_i = (product_row == 2'd0) ? 27'sd512 : sum_i;
  assign base_q = (product_row == 2'd0) ? 27'sd512 : sum_q;

  always_ff @(posedge clk) begin
    sum_i       <= base_i + 27'(project_ii) + 27'(project_qq);
    sum_q       <= base_q + 27'(project_iq) - 27'(project_qi);
    sum_step    <= product_step;
    sum_column  <= product_column;
    sum_row     <= product_row;
    sum_working <= product_working;
  end

  assign sum_done     = sum_working && (sum_row == 2'd3);
  assign scale_step   = sum_step;
  assign ready        = sum_done;
  assign ready_value  = sum_i[26:10];
  assign ready_column = sum_column;

  // PROJECTION HOLD
  always_ff @(posedge clk) begin
    if (sum_done) begin
      projection  <= {sum_q[26:10], sum_i[26:10]};
      held_scale  <= scale;
      held_shift  <= shift;
      held_step   <= sum_step;
      held_column <= sum_column;
    end
    held_fresh <= sum_done;
  end

  // UPDATE
  // a' = a - rnd(q[i] * r, 10), with a and q delayed to meet r. The subtraction is folded into
  // one sum, a - floor((x + 512) / 1024) = floor((1024 a - x + 511) / 1024), so that the stage
  // holds a single carry chain. Bits 26:10 of the sum are the 17-bit result.
  logic [33:0]        late_entry;
  logic [5:0]         late_tags;
  logic signed [26:0] updated_i;
  logic signed [26:0] updated_q;

  qr_delay #(.WIDTH(24), .DEPTH(8)) u_pivot_delay (
    .clk (clk),
    .in  (project_pivot),
    .out (update_pivot)
  );

  assign update_value = projection;

  qr_delay #(.WIDTH(40), .DEPTH(11)) u_entry_delay (
    .clk (clk),
    .in  ({in_step, in_column, in_row, in_entry}),
    .out ({late_tags, late_entry})
  );

  assign updated_i = {late_entry[16:0], 10'd0} - 27'(update_ii) + 27'(update_qq) + 27'sd511;
  assign updated_q = {late_entry[33:17], 10'd0} - 27'(update_iq) - 27'(update_qi) + 27'sd511;

  always_ff @(posedge clk) begin
    out_entry[16:0]  <= 17'(updated_i >>> 10);
    out_entry[33:17] <= 17'(updated_q >>> 10);
    out_step         <= late_tags[5:4] + 2'd1;
    out_column       <= late_tags[3:2];
    out_row          <= late_tags[1:0];
  end

  always_ff @(posedge clk) begin
    pivot_entry <= {40{pivot_pass}} & {late_tags[5:4] + 2'd1, late_tags[3:2], late_tags[1:0], 17'(updated_q >>> 10), 17'(updated_i >>> 10)};
  end

endmodule
