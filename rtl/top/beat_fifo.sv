// Eight-beat buffer of the soft-bit beats returned by one lane.
module beat_fifo (
  input  logic        clk,
  input  logic        clk_packet,
  input  logic        reset_core_n,
  input  logic        write,
  input  logic [60:0] write_beat,   // {last, soft bits}
  input  logic        read,
  output logic        head_valid,
  output logic [60:0] head_beat
);

  localparam int DEPTH = 8;

  // POINTERS
  // Both pointers are one-hot, so the head is an AND-OR of the entries with no decoder
  // in front of it.
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       count;

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 4'd0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (write != read) begin
        if (write) begin
          count <= count + 4'd1;
        end else begin
          count <= count - 4'd1;
        end
      end
    end
  end

  assign head_valid = (count != 4'd0);

  // STORE
  logic [DEPTH-1:0][60:0] beats;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk_packet) begin
      if (write && write_select[entry]) begin
        beats[entry] <= write_beat;
      end
    end
  end

  always_comb begin
    head_beat = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_beat = head_beat | ({61{read_select[entry]}} & beats[entry]);
    end
  end

endmodule
