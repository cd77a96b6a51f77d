// Symbol buffer: rx port, packet counting and the six single-port macros, written in even cycles and read in odd ones.
module symbol_buffer (
  input  logic             clk,
  input  logic             clk_packet,
  input  logic             reset_sync_n,
  input  logic             reset_core_n,
  input  logic             core_ready,

  // port
  input  logic             rx_valid,
  input  logic [107:0]     rx_data,
  output logic             rx_ready,

  // slots
  input  logic [1:0]       slot_valid,
  input  logic [1:0][10:0] slot_tones_last,
  input  logic [1:0][15:0] slot_symbols_last,
  input  logic [1:0]       rx_done,
  output logic             rx_finished,
  output logic             rx_finished_tag,
  output logic [15:0]      index_errors,
  output logic [15:0]      eop_errors,

  // dispatcher
  output logic             phase,          // high in read cycles
  output logic [12:0]      write_pointer,
  output logic             writing,        // a word is written in this cycle, not yet in write_pointer
  input  logic             read_issue,     // in write cycles, for the read cycle that follows
  input  logic [11:0]      read_address,
  input  logic             word_freed,
  output logic [116:0]     read_data
);

  // MACRO INPUTS
  logic [10:0]  sram_address;
  logic [1:0]   sram_enable;
  logic         sram_write;   // also the counters' write event, one cycle after the beat
  logic [116:0] sram_wdata;

  // PORT REGISTERS
  logic         rx_valid_q;
  logic [107:0] rx_data_q;
  logic         ready_prev;
  logic         accepted;

  always_ff @(posedge clk_packet) begin
    rx_valid_q <= rx_valid;
    rx_data_q  <= rx_data;
  end

  assign accepted = rx_valid_q && ready_prev;

  // A second copy of rx_valid, on the ungated clock so that synthesis keeps it apart, feeds
  // only rx_ready. The ready's select then stays beside the west pin instead of sharing the
  // accepted term that the buffer's control uses 150 um away.
  logic rx_valid_ready;
  logic accepted_ready;

  always_ff @(posedge clk) begin
    rx_valid_ready <= rx_valid;
  end

  assign accepted_ready = rx_valid_ready && ready_prev;

  // PACKET COUNT
  logic        rx_slot;
  logic [10:0] tone;
  logic [15:0] symbol;
  logic        eop_wrong;
  logic [10:0] index;
  logic        eop_flag;
  logic        index_error;
  logic        tone_end;
  logic        packet_end;

  assign index       = rx_data_q[106:96];
  assign eop_flag    = rx_data_q[107];
  assign index_error = (index > slot_tones_last[rx_slot]);

  // The end marks are compared a cycle ahead, so that rx_ready sees them from registers.
  // Beats are taken at least two cycles apart, and a slot's first beat comes at least three
  // cycles after its push, so the marks are up to date whenever a beat is taken.
  always_ff @(posedge clk) begin
    tone_end   <= (tone == slot_tones_last[rx_slot]);
    packet_end <= (tone == slot_tones_last[rx_slot]) && (symbol == slot_symbols_last[rx_slot]);
  end

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      rx_slot   <= 1'b0;
      tone      <= 11'd0;
      symbol    <= 16'd0;
      eop_wrong <= 1'b0;
    end else if (accepted) begin
      tone      <= tone_end ? 11'd0 : tone + 11'd1;
      eop_wrong <= !packet_end && (eop_wrong || eop_flag);
      if (packet_end) begin
        rx_slot <= !rx_slot;
        symbol  <= 16'd0;
      end else if (tone_end) begin
        symbol <= symbol + 16'd1;
      end
    end
  end

  assign rx_finished     = accepted && packet_end;
  assign rx_finished_tag = rx_slot;

  // ERROR COUNTERS
  // Events are counted one cycle after the beat, from registers, so that the port register
  // at the west pin drives no adder. The index check reaches the counter through the macro
  // write data, which holds it anyway.
  logic eop_error_seen;

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      eop_error_seen <= 1'b0;
    end else begin
      eop_error_seen <= accepted && packet_end && (eop_wrong || !eop_flag);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      index_errors <= 16'd0;
      eop_errors   <= 16'd0;
    end else begin
      if (sram_write && sram_wdata[109] && (index_errors != 16'hFFFF)) begin
        index_errors <= index_errors + 16'd1;
      end
      if (eop_error_seen && (eop_errors != 16'hFFFF)) begin
        eop_errors <= eop_errors + 16'd1;
      end
    end
  end

  // OCCUPANCY
  // Words written and freed are counted one cycle late, from registered events. Both come
  // in read cycles only, and the count is used only in read cycles, so it is up to date
  // wherever it is used.
  logic [12:0] word_count;
  logic        word_freed_seen;
  logic        after_slot;
  logic        ready_kept;
  logic        ready_taken;

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      word_freed_seen <= 1'b0;
    end else begin
      word_freed_seen <= word_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      word_count <= 13'd0;
    end else if (sram_write != word_freed_seen) begin
      if (sram_write) begin
        word_count <= word_count + 13'd1;
      end else begin
        word_count <= word_count - 13'd1;
      end
    end
  end

  // Ready is prepared from registers for both outcomes of the beat in the port register,
  // so that the beat selects at the pin and does not travel to the slot logic and back.
  assign after_slot  = packet_end ? !rx_slot : rx_slot;
  assign ready_kept  = slot_valid[rx_slot] && !rx_done[rx_slot] && !word_count[12];
  assign ready_taken = slot_valid[after_slot] && !rx_done[after_slot] && !word_count[12] && (word_count[11:0] != 12'hFFF);

  // READY
  // Ready is decided in read cycles for the write cycle that follows, so a beat taken in a
  // write cycle is written in the next write cycle and the port takes at most every other beat.
  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      rx_ready   <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      rx_ready   <= phase && core_ready && (accepted_ready ? ready_taken : ready_kept);
      ready_prev <= rx_ready;
    end
  end

  // MACRO CONTROL
  // Address, enables and write data are registered for the cycle that follows. Address and
  // write data are common to both banks, so their hold buffers sit before the split.
  // The write pointer also steps one cycle after the beat. A read issued in that cycle sees
  // the word through sram_write.
  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      sram_enable   <= 2'd0;
      sram_write    <= 1'b0;
      write_pointer <= 13'd0;
    end else if (phase) begin
      sram_enable <= {accepted && write_pointer[11], accepted && !write_pointer[11]};
      sram_write  <= accepted;
      if (accepted) begin
        sram_address <= write_pointer[10:0];
      end
    end else begin
      sram_enable <= {read_issue && read_address[11], read_issue && !read_address[11]};
      sram_write  <= 1'b0;
      if (read_issue) begin
        sram_address <= read_address[10:0];
      end
      if (sram_write) begin
        write_pointer <= write_pointer + 13'd1;
      end
    end
  end

  // Spare bits 116:110 are written as zero.
  always_ff @(posedge clk_packet) begin
    sram_wdata <= {7'd0, index_error, rx_slot, packet_end, rx_data_q[106:0]};
  end

  assign writing = sram_write;

  // MACROS
  logic [116:0] bank0_rdata;
  logic [116:0] bank1_rdata;

  sram_2048x39 u_ram_b0_s0 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata[38:0]),
    .rdata (bank0_rdata[38:0])
  );

  sram_2048x39 u_ram_b0_s1 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata[77:39]),
    .rdata (bank0_rdata[77:39])
  );

  sram_2048x39 u_ram_b0_s2 (
    .clk   (clk),
    .ce    (sram_enable[0]),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata[116:78]),
    .rdata (bank0_rdata[116:78])
  );

  sram_2048x39 u_ram_b1_s0 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata[38:0]),
    .rdata (bank1_rdata[38:0])
  );

  sram_2048x39 u_ram_b1_s1 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata[77:39]),
    .rdata (bank1_rdata[77:39])
  );

  sram_2048x39 u_ram_b1_s2 (
    .clk   (clk),
    .ce    (sram_enable[1]),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata[116:78]),
    .rdata (bank1_rdata[116:78])
  );

  // READ REGISTER
  logic read_bank;

  always_ff @(posedge clk) begin
    read_bank <= sram_enable[1];
  end

  always_ff @(posedge clk_packet) begin
    read_data <= read_bank ? bank1_rdata : bank0_rdata;
  end

endmodule
