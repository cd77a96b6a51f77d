// Dispatcher: reads the symbol buffer in order and sends each vector to its lane once the lane holds its factors and a credit.
module dispatcher (
  input  logic         clk,
  input  logic         reset_core_n,

  // symbol buffer
  input  logic         phase,
  input  logic [12:0]  write_pointer,
  input  logic         writing,
  output logic         read_issue,
  output logic [11:0]  read_address,
  input  logic [116:0] read_data,
  output logic         word_freed,

  // factor memories
  input  logic         owner_in_slot,
  input  logic         owner_tag,
  input  logic         owner_switch,

  // lanes
  input  logic [3:0]   vec_credit_return,
  input  logic [3:0]   fac_ack,
  input  logic [3:0]   fac_ack_tag,
  output logic [3:0]   spine_load,
  output logic [3:0]   vec_credit_home,
  output logic         credits_home,

  // order queue
  input  logic         queue_space,
  output logic         queue_push,
  output logic [4:0]   queue_entry,   // {packet end, error, tag, lane}

  output logic         dispatch_finished,
  output logic         dispatch_finished_tag
);

  // LANE STATE
  logic [1:0] credit [4];
  logic [9:0] acknowledged [4];   // factor addresses written for the owner packet

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    always_ff @(posedge clk) begin
      if (!reset_core_n) begin
        credit[lane] <= 2'd2;
      end else if (vec_credit_return[lane] != spine_load[lane]) begin
        if (vec_credit_return[lane]) begin
          credit[lane] <= credit[lane] + 2'd1;
        end else begin
          credit[lane] <= credit[lane] - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_core_n) begin
        acknowledged[lane] <= 10'd0;
      end else if (owner_switch) begin
        acknowledged[lane] <= 10'd0;
      end else if (fac_ack[lane] && (fac_ack_tag[lane] == owner_tag)) begin
        acknowledged[lane] <= acknowledged[lane] + 10'd1;
      end
    end

    assign vec_credit_home[lane] = (credit[lane] == 2'd2);

  end

  assign credits_home = &vec_credit_home;

  // READ PIPELINE
  // A read is issued in a write cycle for the following read cycle and reaches the read
  // register two cycles later, where the word is decided. Reads run ahead speculatively;
  // a rejected word stops the read behind it and is read again once it can go.
  logic [12:0] read_pointer;
  logic        access_valid;
  logic [12:0] access_pointer;
  logic        output_valid;
  logic [12:0] output_pointer;
  logic        word_valid;
  logic [12:0] word_pointer;
  logic        blocked;
  logic        head_ready;
  logic        reject;

  assign read_issue   = !phase && (writing || (read_pointer != write_pointer)) && (!blocked || head_ready);
  assign read_address = read_pointer[11:0];

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      access_valid <= 1'b0;
      output_valid <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      access_valid <= read_issue;
      output_valid <= access_valid && !reject;
      word_valid   <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_pointer <= read_pointer;
    output_pointer <= access_pointer;
    word_pointer   <= output_pointer;
  end

  // DECISION
  logic [1:0] word_lane;
  logic [8:0] word_address;
  logic       word_end;
  logic       word_tag;
  logic       word_error;
  logic       lane_ready;
  logic       send;

  assign word_lane    = read_data[97:96];
  assign word_address = read_data[106:98];
  assign word_end     = read_data[107];
  assign word_tag     = read_data[108];
  assign word_error   = read_data[109];
  assign lane_ready   = owner_in_slot && (owner_tag == word_tag) && (acknowledged[word_lane] > {1'b0, word_address}) && (credit[word_lane] != 2'd0);
  assign send         = word_valid && queue_space && (word_error || lane_ready);
  assign reject       = word_valid && !send;
  assign word_freed   = send;

  for (genvar lane = 0; lane < 4; lane++) begin : g_load
    assign spine_load[lane] = send && !word_error && (word_lane == lane);
  end

  assign dispatch_finished     = send && word_end;
  assign dispatch_finished_tag = word_tag;

  // HEAD OF THE BUFFER
  logic [1:0] head_lane;
  logic [8:0] head_address;
  logic       head_tag;
  logic       head_error;

  assign head_ready = queue_space && (head_error || (owner_in_slot && (owner_tag == head_tag) && (acknowledged[head_lane] > {1'b0, head_address}) && (credit[head_lane] != 2'd0)));

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      read_pointer <= 13'd0;
      blocked      <= 1'b0;
    end else if (reject) begin
      read_pointer <= word_pointer;
      blocked      <= 1'b1;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 13'd1;
      blocked      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reject) begin
      head_lane    <= word_lane;
      head_address <= word_address;
      head_tag     <= word_tag;
      head_error   <= word_error;
    end
  end

  // ORDER QUEUE WRITE
  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      queue_entry <= {word_end, word_error, word_tag, word_lane};
    end
  end

endmodule
