// Frame buffer control on clk_core, for twelve 256x64 banks.
//
// A capture raises the enable toward the ingress, writes every word that
// leaves the FIFO from address 0 up, drops the enable after word 3071 and
// reports done once the ingress has acknowledged and the FIFO is empty. A
// pass reads words 0 to 3071 into a five-entry queue in front of the word
// stream. A read is issued only when a queue entry is free for it, so
// back-pressure never loses a word.
module acq_fb (
  input  logic               clk_core,
  input  logic               rst_n,

  input  logic               cap_arm,
  input  logic               cap_stop,
  output logic               cap_done,
  output logic               cap_ok,
  output logic [31:0]        cap_window_start,

  output logic               capture_enable,
  input  logic               cap_in_reset,
  input  logic               group_active,
  input  logic               fifo_quiet,
  input  logic               ack_seen,
  input  logic               first_seen,
  input  logic [30:0]        ctime_first,
  input  logic               word_valid,
  input  logic [63:0]        word_data,

  input  logic               pass_start,
  output logic               fb_valid,
  output logic [63:0]        fb_data,
  input  logic               fb_ready,
  output logic               fb_last,

  output logic [2:0][3:0]    ram_ce,
  output logic [2:0]         ram_we,
  output logic [2:0][7:0]    ram_addr,
  output logic [2:0][63:0]   ram_wdata,
  input  logic [11:0][63:0]  ram_rdata
);

  localparam int QUEUE_DEPTH = 5;
  localparam logic [11:0] LAST_WORD = 12'd3071;
  localparam logic [11:0] WORDS = 12'd3072;

  typedef enum logic [2:0] {
    IDLE,
    ARM_WAIT,
    CAPTURE,
    DRAIN,
    STREAM
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        capture_enable_q;
  logic        cap_done_q;
  logic        cap_ok_q;
  logic [30:0] window_start_q;
  logic [11:0] addr_q;
  logic [3:0]  bank;
  logic        write_word;
  logic        read_issue;
  logic        access;
  logic        pop;
  logic        abandon;

  logic [3:0]  col_a_ce_q;
  logic [3:0]  col_b_ce_q;
  logic [3:0]  col_c_ce_q;
  logic        col_a_we_q;
  logic        col_b_we_q;
  logic        col_c_we_q;
  logic [7:0]  col_a_addr_q;
  logic [7:0]  col_b_addr_q;
  logic [7:0]  col_c_addr_q;
  logic [63:0] col_a_wdata_q;
  logic [63:0] col_b_wdata_q;
  logic [63:0] col_c_wdata_q;

  logic [11:0] read_select_q;
  logic [63:0] bank_select;
  logic [63:0] rdata_q;
  logic [2:0]  stage_valid_q;
  logic [2:0]  stage_last_q;

  logic [63:0] queue_data_q [QUEUE_DEPTH];
  logic        queue_last_q [QUEUE_DEPTH];
  logic [63:0] queue_data_view [8];
  logic        queue_last_view [8];
  logic [2:0]  queue_write_q;
  logic [2:0]  queue_read_q;
  logic [2:0]  queue_count_q;
  logic [2:0]  reserved_q;

  // Control
  assign write_word = (state_q == CAPTURE) & word_valid;
  assign abandon    = cap_stop | cap_in_reset;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (cap_arm) begin
          state_next = ARM_WAIT;
        end else if (pass_start) begin
          state_next = STREAM;
        end
      end
      ARM_WAIT: begin
        if (abandon) begin
          state_next = IDLE;
        end else if (fifo_quiet && !capture_enable_q) begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (abandon) begin
          state_next = IDLE;
        end else if (write_word && addr_q == LAST_WORD) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (abandon || fifo_quiet) begin
          state_next = IDLE;
        end
      end
      STREAM: begin
        if (pop && fb_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // The enable stays up after a stop until the ingress has acknowledged
  // it. A shorter pulse may never reach clk_cap, and its acknowledgement
  // could then arrive during the next arm and pass for a fresh one.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      capture_enable_q <= 1'b0;
    end else begin
      capture_enable_q <= (state_next == CAPTURE) | (capture_enable_q & group_active & !ack_seen);
    end
  end

  // Done and window start
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cap_done_q <= 1'b0;
      cap_ok_q   <= 1'b0;
    end else begin
      cap_done_q <= 1'b0;
      if (state_q == ARM_WAIT || state_q == CAPTURE || state_q == DRAIN) begin
        if (!cap_stop && cap_in_reset) begin
          cap_done_q <= 1'b1;
          cap_ok_q   <= 1'b0;
        end else if (!cap_stop && state_q == DRAIN && fifo_quiet) begin
          cap_done_q <= 1'b1;
          cap_ok_q   <= 1'b1;
        end
      end
    end
  end

  // The ingress holds ctime_first while its flag is up. We reload it in
  // every cycle with the flag seen, so a late flag of the last capture
  // leaves no stale value, because the new flag always comes first.
  always_ff @(posedge clk_core) begin
    if (state_q == CAPTURE && first_seen) begin
      window_start_q <= ctime_first;
    end
  end

  // Word address, shared by capture writes and pass reads
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else if (state_next == IDLE) begin
      addr_q <= '0;
    end else if (access) begin
      addr_q <= addr_q + 12'd1;
    end
  end

  assign pop        = fb_valid & fb_ready;
  assign read_issue = (state_q == IDLE && pass_start && !cap_arm)
                    | (state_q == STREAM && addr_q != WORDS && reserved_q < 3'(QUEUE_DEPTH));
  assign access     = write_word | read_issue;
  assign bank       = addr_q[11:8];

  // Bank pins, one register set per macro column
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      col_a_ce_q <= '0;
      col_b_ce_q <= '0;
      col_c_ce_q <= '0;
      col_a_we_q <= 1'b0;
      col_b_we_q <= 1'b0;
      col_c_we_q <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        col_a_ce_q[k] <= access & (bank == 4'(k));
        col_b_ce_q[k] <= access & (bank == 4'(k + 4));
        col_c_ce_q[k] <= access & (bank == 4'(k + 8));
      end
      col_a_we_q <= write_word;
      col_b_we_q <= write_word;
      col_c_we_q <= write_word;
    end
  end

  always_ff @(posedge clk_core) begin
    col_a_addr_q  <= addr_q[7:0];
    col_b_addr_q  <= addr_q[7:0];
    col_c_addr_q  <= addr_q[7:0];
    col_a_wdata_q <= word_data;
    col_b_wdata_q <= word_data;
    col_c_wdata_q <= word_data;
  end

  assign ram_ce[0]    = col_a_ce_q;
  assign ram_ce[1]    = col_b_ce_q;
  assign ram_ce[2]    = col_c_ce_q;
  assign ram_we[0]    = col_a_we_q;
  assign ram_we[1]    = col_b_we_q;
  assign ram_we[2]    = col_c_we_q;
  assign ram_addr[0]  = col_a_addr_q;
  assign ram_addr[1]  = col_b_addr_q;
  assign ram_addr[2]  = col_c_addr_q;
  assign ram_wdata[0] = col_a_wdata_q;
  assign ram_wdata[1] = col_b_wdata_q;
  assign ram_wdata[2] = col_c_wdata_q;

  // Bank select, taken from registers in the cycle of the macro read
  always_ff @(posedge clk_core) begin
    read_select_q[3:0]  <= col_a_ce_q & {4{!col_a_we_q}};
    read_select_q[7:4]  <= col_b_ce_q & {4{!col_b_we_q}};
    read_select_q[11:8] <= col_c_ce_q & {4{!col_c_we_q}};
  end

  // 12:1 select into the first read register, no other logic on the way
  always_comb begin
    bank_select = '0;
    for (int b = 0; b < 12; b++) begin
      bank_select = bank_select | (ram_rdata[b] & {64{read_select_q[b]}});
    end
  end

  always_ff @(posedge clk_core) begin
    rdata_q <= bank_select;
  end

  // Reads in flight: bank pins, macro read, first read register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_last_q  <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], read_issue};
      stage_last_q  <= {stage_last_q[1:0], read_issue & (addr_q == LAST_WORD)};
    end
  end

  // Output queue. Each issued read holds a reservation until its word
  // leaves, so the queue never overflows.
  always_ff @(posedge clk_core) begin
    if (stage_valid_q[2]) begin
      queue_data_q[queue_write_q] <= rdata_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_last_q[e] <= 1'b0;
      end
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
      reserved_q    <= '0;
    end else begin
      if (stage_valid_q[2]) begin
        queue_last_q[queue_write_q] <= stage_last_q[2];
        queue_write_q <= (queue_write_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write_q + 3'd1;
      end
      if (pop) begin
        queue_read_q <= (queue_read_q == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {2'b00, stage_valid_q[2]} - {2'b00, pop};
      reserved_q    <= reserved_q + {2'b00, read_issue} - {2'b00, pop};
    end
  end

  // The read goes through a view that spans the pointer's full range, so
  // that no read can pass the end of the queue. Entries past QUEUE_DEPTH
  // are never addressed and read as 0.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      queue_data_view[e] = '0;
      queue_last_view[e] = 1'b0;
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_data_view[e] = queue_data_q[e];
      queue_last_view[e] = queue_last_q[e];
    end
  end

  assign fb_valid = queue_count_q != 3'd0;
  assign fb_data  = queue_data_view[queue_read_q];
  assign fb_last  = queue_last_view[queue_read_q];

  assign capture_enable   = capture_enable_q;
  assign cap_done         = cap_done_q;
  assign cap_ok           = cap_ok_q;
  assign cap_window_start = {window_start_q, 1'b0};

endmodule
