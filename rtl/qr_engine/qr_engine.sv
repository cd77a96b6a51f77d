// QR engine partition: factors one tone's 4x4 channel every 16 cycles into rotation rows and scaled triangular terms.
module qr_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         est_valid,
  input  logic [127:0] est_data,
  input  logic [10:0]  est_tone,
  input  logic         est_tag,
  output logic         est_credit,
  output logic         fq_valid,
  output logic [127:0] fq_data,
  output logic [1:0]   fq_column,
  output logic [10:0]  fq_tone,
  output logic         fq_tag,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Scan chains are stitched in the layout.
  assign scan_out = 4'd0;

  // PORT REGISTERS
  logic         reset_n;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [10:0]  beat_tone;
  logic         beat_tag;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= est_valid;
    end
    beat_data <= est_data;
    beat_tone <= est_tone;
    beat_tag  <= est_tag;
  end

  // INPUT BUFFER
  logic [127:0] buffer_data [2][3];
  logic [10:0]  buffer_tone [2];
  logic         buffer_tag [2];
  logic [1:0]   buffer_full;
  logic         write_slot;
  logic [1:0]   write_beat;
  logic         read_slot;
  logic         tone_written;
  logic         tone_taken;

  assign tone_written = beat_valid && (write_beat == 2'd2);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer_data[write_slot][write_beat] <= beat_data;
      if (write_beat == 2'd0) begin
        buffer_tone[write_slot] <= beat_tone;
        buffer_tag[write_slot]  <= beat_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      write_beat <= 2'd0;
    end else if (beat_valid) begin
      if (tone_written) begin
        write_slot <= !write_slot;
        write_beat <= 2'd0;
      end else begin
        write_beat <= write_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_full <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tone_written && (write_slot == 1'(s))) begin
          buffer_full[s] <= 1'b1;
        end else if (tone_taken && (read_slot == 1'(s))) begin
          buffer_full[s] <= 1'b0;
        end
      end
    end
  end

  // FRAME SCHEDULE
  // Phase 0 is the cycle in which the stream holds row 0 of column 0 of the tone launched
  // at the end of the previous phase 15. Every later event of that tone is at a fixed offset.
  logic [3:0]  phase;
  logic        frame_live [7];
  logic [10:0] frame_tone [7];
  logic        frame_tag [7];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // No tone is launched for 128 cycles after reset. The delay lines and step tags are not reset,
  // and until the stream has run through them a stale step or row tag can write a live tone's
  // scale, projection or record.
  logic [6:0] settle_count;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= 7'd0;
      settled      <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 7'd1;
      settled      <= (settle_count == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int d = 0; d < 7; d++) begin
        frame_live[d] <= 1'b0;
      end
    end else if (phase == 4'd15) begin
      frame_live[0] <= buffer_full[read_slot] && settled;
      for (int d = 1; d < 7; d++) begin
        frame_live[d] <= frame_live[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 4'd15) begin
      frame_tone[0] <= buffer_tone[read_slot];
      frame_tag[0]  <= buffer_tag[read_slot];
      for (int d = 1; d < 7; d++) begin
        frame_tone[d] <= frame_tone[d-1];
        frame_tag[d]  <= frame_tag[d-1];
      end
    end
  end

  // The slot is released once its last entry has been read, at phase 14.
  assign tone_taken = frame_live[0] && (phase == 4'd14);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot  <= 1'b0;
      est_credit <= 1'b0;
    end else begin
      if (tone_taken) begin
        read_slot <= !read_slot;
      end
      est_credit <= tone_taken;
    end
  end

  // ESTIMATE STREAM
  // Entry e = 4j + i of the tone is streamed in phase e, one complex entry per cycle.
  logic [383:0] read_word;
  logic [3:0]   read_index;
  logic [23:0]  read_entry;
  logic [33:0]  stream_next;
  logic [33:0]  stream_entry;
  logic [1:0]   stream_column;
  logic [1:0]   stream_row;

  assign read_word  = {buffer_data[read_slot][2], buffer_data[read_slot][1], buffer_data[read_slot][0]};
  assign read_index = phase + 4'd1;
  assign read_entry = read_word[24*read_index +: 24];
  assign stream_next = {{2{read_entry[23]}}, read_entry[23:12], 3'd0, {2{read_entry[11]}}, read_entry[11:0], 3'd0};

  always_ff @(posedge clk) begin
    stream_entry  <= stream_next;
    stream_column <= read_index[3:2];
    stream_row    <= read_index[1:0];
  end

  // COLUMN STREAMS
  // Steps start 28 cycles apart, so their pivots reach qr_pivot in phases 0-3, 12-15, 8-11
  // and 4-7. Unit x works on step 0 and unit y on steps 1 and 2, four cycles later than q
  // leaves qr_pivot, so that the two units never need more than three complex multipliers.
  logic [39:0] x_out;
  logic [39:0] x_tap3;
  logic [39:0] x_tap4;
  logic [39:0] x_tap16;
  logic [39:0] y_out;
  logic [39:0] y_tap12;
  logic [39:0] stream_late;

  qr_delay #(.WIDTH(40), .DEPTH(3)) u_x_pivot_delay (
    .clk (clk),
    .in  (x_out),
    .out (x_tap3)
  );

  always_ff @(posedge clk) begin
    x_tap4 <= x_tap3;
  end

  qr_delay #(.WIDTH(40), .DEPTH(12)) u_x_column_delay (
    .clk (clk),
    .in  (x_tap4),
    .out (x_tap16)
  );

  qr_delay #(.WIDTH(40), .DEPTH(12)) u_y_column_delay (
    .clk (clk),
    .in  (y_out),
    .out (y_tap12)
  );

  qr_delay #(.WIDTH(40), .DEPTH(8)) u_stream_delay (
    .clk (clk),
    .in  ({2'd0, stream_column, stream_row, stream_entry}),
    .out (stream_late)
  );

  // PIVOT
  logic [39:0] pivot_in;
  logic [23:0] q_entry;
  logic [1:0]  q_step;
  logic [1:0]  q_row;
  logic [11:0] q_scale;
  logic [3:0]  q_shift;
  logic [19:0] g_entry;
  logic [1:0]  g_step;
  logic [1:0]  g_row;
  logic [7:0]  g_weight;
  logic [3:0]  g_shift;

  // Each source loads its own copy for the pivot one cycle ahead, zero when it is not the next
  // cycle's source, so that the squarers see an OR of three flops and no select fanout.
  logic        take_stream;
  logic        take_y;
  logic        take_x;
  logic [39:0] stream_pivot;
  logic [39:0] x_pivot;
  logic [39:0] y_pivot;

  assign take_stream = !reset_n || (phase == 4'd15) || (phase < 4'd3);
  assign take_y      = reset_n && (phase >= 4'd3) && (phase < 4'd11);
  assign take_x      = reset_n && (phase >= 4'd11) && (phase < 4'd15);

  always_ff @(posedge clk) begin
    stream_pivot <= {40{take_stream}} & {2'd0, read_index, stream_next};
    x_pivot      <= {40{take_x}} & x_tap3;
  end

  assign pivot_in = stream_pivot | y_pivot | x_pivot;

  qr_pivot u_pivot (
    .clk      (clk),
    .in_entry (pivot_in[33:0]),
    .in_step  (pivot_in[39:38]),
    .in_row   (pivot_in[35:34]),
    .q_entry  (q_entry),
    .q_step   (q_step),
    .q_row    (q_row),
    .q_scale  (q_scale),
    .q_shift  (q_shift),
    .g_entry  (g_entry),
    .g_step   (g_step),
    .g_row    (g_row),
    .g_weight (g_weight),
    .g_shift  (g_shift)
  );

  // STEP SCALES
  // Y and S of steps 0 to 2, held from the last normalized row until the step's last term.
  logic [11:0] step_scale [3];
  logic [3:0]  step_shift [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if ((q_row == 2'd3) && (q_step == 2'(k))) begin
        step_scale[k] <= q_scale;
        step_shift[k] <= q_shift;
      end
    end
  end

  // PROJECTION OF STEP 0
  logic [23:0]        x_project_pivot;
  logic [33:0]        x_project_value;
  logic [23:0]        x_update_pivot;
  logic [33:0]        x_update_value;
  logic signed [29:0] x_update_product [4];
  logic [1:0]         x_scale_step;
  logic               x_ready;
  logic [16:0]        x_ready_value;
  logic [1:0]         x_ready_column;
  logic [33:0]        x_projection;
  logic               x_fresh;
  logic [11:0]        x_held_scale;
  logic [3:0]         x_held_shift;
  logic [1:0]         x_held_step;
  logic [1:0]         x_held_column;
  logic signed [29:0] first_product [4];
  logic signed [29:0] second_product [4];
  logic signed [29:0] third_product [4];

  qr_project #(.DIRECT(1'b1)) u_project_x (
    .clk           (clk),
    .in_entry      (stream_late[33:0]),
    .in_step       (stream_late[39:38]),
    .in_column     (stream_late[37:36]),
    .in_row        (stream_late[35:34]),
    .q_entry       (q_entry),
    .q_load        (q_step == 2'd0),
    .project_pivot (x_project_pivot),
    .project_value (x_project_value),
    .project_ii    (first_product[0]),
    .project_qq    (first_product[1]),
    .project_iq    (first_product[2]),
    .project_qi    (first_product[3]),
    .update_pivot  (x_update_pivot),
    .update_value  (x_update_value),
    .update_ii     (second_product[0]),
    .update_qq     (second_product[1]),
    .update_iq     (second_product[2]),
    .update_qi     (second_product[3]),
    .scale_step    (x_scale_step),
    .scale         (step_scale[0]),
    .shift         (step_shift[0]),
    .out_entry     (x_out[33:0]),
    .out_step      (x_out[39:38]),
    .out_column    (x_out[37:36]),
    .out_row       (x_out[35:34]),
    .pivot_pass    (1'b0),
    .pivot_entry   (),
    .ready         (x_ready),
    .ready_value   (x_ready_value),
    .ready_column  (x_ready_column),
    .projection    (x_projection),
    .held_fresh    (x_fresh),
    .held_scale    (x_held_scale),
    .held_shift    (x_held_shift),
    .held_step     (x_held_step),
    .held_column   (x_held_column)
  );

  // PROJECTION OF STEPS 1 AND 2
  // Step 1 enters the unit in phases 12-3, step 2 in phases 8-11.
  logic [39:0]        y_in;
  logic [23:0]        y_project_pivot;
  logic [33:0]        y_project_value;
  logic [23:0]        y_update_pivot;
  logic [33:0]        y_update_value;
  logic signed [29:0] y_project_product [4];
  logic [1:0]         y_scale_step;
  logic [11:0]        y_scale;
  logic [3:0]         y_shift;
  logic [33:0]        y_projection;
  logic               y_fresh;
  logic [11:0]        y_held_scale;
  logic [3:0]         y_held_shift;
  logic [1:0]         y_held_step;
  logic [1:0]         y_held_column;

  assign y_in    = ((phase >= 4'd8) && (phase <= 4'd11)) ? y_tap12 : x_tap16;
  assign y_scale = (y_scale_step == 2'd1) ? step_scale[1] : step_scale[2];
  assign y_shift = (y_scale_step == 2'd1) ? step_shift[1] : step_shift[2];

  qr_project #(.DIRECT(1'b0)) u_project_y (
    .clk           (clk),
    .in_entry      (y_in[33:0]),
    .in_step       (y_in[39:38]),
    .in_column     (y_in[37:36]),
    .in_row        (y_in[35:34]),
    .q_entry       (q_entry),
    .q_load        ((q_step == 2'd1) || (q_step == 2'd2)),
    .project_pivot (y_project_pivot),
    .project_value (y_project_value),
    .project_ii    (y_project_product[0]),
    .project_qq    (y_project_product[1]),
    .project_iq    (y_project_product[2]),
    .project_qi    (y_project_product[3]),
    .update_pivot  (y_update_pivot),
    .update_value  (y_update_value),
    .update_ii     (third_product[0]),
    .update_qq     (third_product[1]),
    .update_iq     (third_product[2]),
    .update_qi     (third_product[3]),
    .scale_step    (y_scale_step),
    .scale         (y_scale),
    .shift         (y_shift),
    .out_entry     (y_out[33:0]),
    .out_step      (y_out[39:38]),
    .out_column    (y_out[37:36]),
    .out_row       (y_out[35:34]),
    .pivot_pass    (take_y),
    .pivot_entry   (y_pivot),
    .ready         (),
    .ready_value   (),
    .ready_column  (),
    .projection    (y_projection),
    .held_fresh    (y_fresh),
    .held_scale    (y_held_scale),
    .held_shift    (y_held_shift),
    .held_step     (y_held_step),
    .held_column   (y_held_column)
  );

  // COMPLEX MULTIPLIERS
  // Operands are presented in these phases (products follow three cycles later):
  //   x projection 12-7, x update 4-15, y projection 12-3 and 8-11, y update 4-11 and 0-3.
  // Each unit is idle in a different quarter of the frame, and the y projection borrows
  // the idle multiplier: the first in phases 8-11, the second in 0-3, the third in 12-15.
  logic        first_lends;
  logic        second_lends;
  logic        third_lends;
  logic [1:0]  lender [2];
  logic        lender_first;
  logic        lender_second;
  logic        lender_third;
  logic [23:0] first_pivot;
  logic [33:0] first_value;
  logic [23:0] second_pivot;
  logic [33:0] second_value;
  logic [23:0] third_pivot;
  logic [33:0] third_value;

  assign first_lends  = (phase[3:2] == 2'd2);
  assign second_lends = (phase[3:2] == 2'd0);
  assign third_lends  = (phase[3:2] == 2'd3);

  assign first_pivot  = first_lends ? y_project_pivot : x_project_pivot;
  assign first_value  = first_lends ? y_project_value : x_project_value;
  assign second_pivot = second_lends ? y_project_pivot : x_update_pivot;
  assign second_value = second_lends ? y_project_value : x_update_value;
  assign third_pivot  = third_lends ? y_project_pivot : y_update_pivot;
  assign third_value  = third_lends ? y_project_value : y_update_value;

  qr_complex u_first (
    .clk        (clk),
    .pivot      (first_pivot),
    .value      (first_value),
    .product_ii (first_product[0]),
    .product_qq (first_product[1]),
    .product_iq (first_product[2]),
    .product_qi (first_product[3])
  );

  qr_complex u_second (
    .clk        (clk),
    .pivot      (second_pivot),
    .value      (second_value),
    .product_ii (second_product[0]),
    .product_qq (second_product[1]),
    .product_iq (second_product[2]),
    .product_qi (second_product[3])
  );

  qr_complex u_third (
    .clk        (clk),
    .pivot      (third_pivot),
    .value      (third_value),
    .product_ii (third_product[0]),
    .product_qq (third_product[1]),
    .product_iq (third_product[2]),
    .product_qi (third_product[3])
  );

  // The lender of each cycle's y products is the one that took its operands three cycles before.
  // Its last stage is one-hot, so that the product mux needs no decode.
  always_ff @(posedge clk) begin
    lender[0]     <= {third_lends, second_lends};
    lender[1]     <= lender[0];
    lender_first  <= (lender[1] == 2'b00);
    lender_second <= (lender[1] == 2'b01);
    lender_third  <= (lender[1] == 2'b10);
  end

  for (genvar p = 0; p < 4; p++) begin : g_lent
    assign y_project_product[p] = ({30{lender_first}} & first_product[p]) | ({30{lender_second}} & second_product[p]) | ({30{lender_third}} & third_product[p]);
  end

  // OFF-DIAGONAL TERMS
  logic        term_valid;
  logic [11:0] term_value;
  logic        term_part;
  logic [1:0]  term_step;
  logic [1:0]  term_column;

  qr_term u_term (
    .clk           (clk),
    .x_ready       (x_ready),
    .x_ready_value (x_ready_value),
    .x_scale       (step_scale[0]),
    .x_shift       (step_shift[0]),
    .x_step        (x_scale_step),
    .x_column      (x_ready_column),
    .x_fresh       (x_fresh),
    .x_projection  (x_projection),
    .x_held_scale  (x_held_scale),
    .x_held_shift  (x_held_shift),
    .x_held_step   (x_held_step),
    .x_held_column (x_held_column),
    .y_fresh       (y_fresh),
    .y_projection  (y_projection),
    .y_held_scale  (y_held_scale),
    .y_held_shift  (y_held_shift),
    .y_held_step   (y_held_step),
    .y_held_column (y_held_column),
    .term_valid    (term_valid),
    .term_value    (term_value),
    .term_part     (term_part),
    .term_step     (term_step),
    .term_column   (term_column)
  );

  // STEP RECORDS
  // Each part of a step's beat fields is written into the first stage of its own hold and
  // moves on once it is complete, before the next tone writes it again: rotation rows of
  // steps 0, 1 and 2 in phases 3, 4 and 5, terms of steps 0, 1 and 2 in phases 4, 6 and 6.
  // The depths bring them to the beats, which leave in phases 4 to 7, 101 to 104 cycles
  // after the launch in phase 15. Step 3 is read as it is written.
  logic [91:0] head_0 [6];          // weight, shift and rotation row
  logic [91:0] head_1 [4];
  logic [91:0] head_2 [2];
  logic [91:0] head_3;
  logic [71:0] terms_0 [5];         // Rp[0][1], Rp[0][2], Rp[0][3]
  logic [47:0] terms_1 [3];         // Rp[1][2], Rp[1][3]
  logic [23:0] terms_2 [2];         // Rp[2][3]

  // Rows and term parts are written through constant slices picked by a loop. Yosys turns a
  // part-select at a variable offset into a shift whose Verilog form Verilator gets wrong.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (g_row == 2'(r)) begin
        case (g_step)
          2'd0:    head_0[0][20*r +: 20] <= g_entry;
          2'd1:    head_1[0][20*r +: 20] <= g_entry;
          2'd2:    head_2[0][20*r +: 20] <= g_entry;
          default: head_3[20*r +: 20]    <= g_entry;
        endcase
      end
    end
    if (g_row == 2'd0) begin
      case (g_step)
        2'd0:    head_0[0][91:80] <= {g_weight, g_shift};
        2'd1:    head_1[0][91:80] <= {g_weight, g_shift};
        2'd2:    head_2[0][91:80] <= {g_weight, g_shift};
        default: head_3[91:80]    <= {g_weight, g_shift};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (term_valid && (term_part == 1'(p))) begin
        case ({term_step, term_column})
          4'b00_01: terms_0[0][12*p +: 12]      <= term_value;
          4'b00_10: terms_0[0][24 + 12*p +: 12] <= term_value;
          4'b00_11: terms_0[0][48 + 12*p +: 12] <= term_value;
          4'b01_10: terms_1[0][12*p +: 12]      <= term_value;
          4'b01_11: terms_1[0][24 + 12*p +: 12] <= term_value;
          default:  terms_2[0][12*p +: 12]      <= term_value;
        endcase
      end
    end
  end

  // BEAT HOLD
  always_ff @(posedge clk) begin
    if (phase == 4'd3) begin
      for (int d = 1; d < 6; d++) begin
        head_0[d] <= head_0[d-1];
      end
    end
    if (phase == 4'd4) begin
      for (int d = 1; d < 4; d++) begin
        head_1[d] <= head_1[d-1];
      end
      for (int d = 1; d < 5; d++) begin
        terms_0[d] <= terms_0[d-1];
      end
    end
    if (phase == 4'd5) begin
      head_2[1] <= head_2[0];
    end
    if (phase == 4'd6) begin
      for (int d = 1; d < 3; d++) begin
        terms_1[d] <= terms_1[d-1];
      end
      terms_2[1] <= terms_2[0];
    end
  end

  // FACTOR BEATS
  logic [91:0]  beat_head [4];
  logic [35:0]  beat_slice [4];
  logic [143:0] terms;
  logic         beat_phase;
  logic [1:0]   beat_column;

  assign terms = {terms_2[1], terms_1[2], terms_0[4]};

  assign beat_head[0] = head_0[5];
  assign beat_head[1] = head_1[3];
  assign beat_head[2] = head_2[1];
  assign beat_head[3] = head_3;

  for (genvar c = 0; c < 4; c++) begin : g_slice
    assign beat_slice[c] = terms[36*c +: 36];
  end

  assign beat_phase  = (phase >= 4'd3) && (phase <= 4'd6);
  assign beat_column = 2'(phase - 4'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fq_valid <= 1'b0;
    end else begin
      fq_valid <= beat_phase && frame_live[6];
    end
    fq_data   <= {beat_slice[beat_column], beat_head[beat_column]};
    fq_column <= beat_column;
    fq_tone   <= frame_tone[6];
    fq_tag    <= frame_tag[6];
  end

endmodule
