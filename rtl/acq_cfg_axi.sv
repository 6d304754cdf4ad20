// AXI4-Lite slave and register file on clk_cfg.
//
// The slave serves one transaction at a time and serves a read ahead of a
// write that is presented with it. Register values go to the core as plain
// synchronous paths, because clk_cfg is clk_core divided by two with its
// rising edges aligned. START writes and reads of everything that the core
// holds (STATUS, PASS_CYCLES, RESULT, CTX, SYM) are level requests that the
// core acknowledges, so the core answers them against its own busy and
// reset state in one cycle and this domain never looks at the core reset.
module acq_cfg_axi (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4-Lite slave, byte addresses with bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // Configuration
  output logic [3:0]   channel,
  output logic [7:0]   rate_enable,
  output logic [23:0]  cap_timeout,
  output logic [7:0]   sof_thresh,
  output logic [7:0]   pls_thresh,
  output logic [2:0]   retries,
  output logic [2:0]   carrier_passes,
  output logic [17:0]  scramble_init,
  output logic [12:0]  min_symbols,
  output logic [19:0]  gains,
  output logic [143:0] rates,
  output logic [15:0]  ctx_clear,

  // Requests to the core
  output logic         start_request,
  output logic         start_go,
  input  logic         start_ack,
  input  logic         start_refused,
  output logic         mem_request,
  output logic [9:0]   mem_address,
  input  logic         mem_ack,
  input  logic         mem_error,
  input  logic [31:0]  mem_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4143_5131;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  // Word addresses
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_START          = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_CHANNEL        = 10'h003;
  localparam logic [9:0] ADDR_RATE_EN        = 10'h004;
  localparam logic [9:0] ADDR_CAP_TIMEOUT    = 10'h005;
  localparam logic [9:0] ADDR_SOF_THRESH     = 10'h006;
  localparam logic [9:0] ADDR_PLS_THRESH     = 10'h007;
  localparam logic [9:0] ADDR_RETRIES        = 10'h008;
  localparam logic [9:0] ADDR_CARRIER_PASSES = 10'h009;
  localparam logic [9:0] ADDR_SCRAMBLE_INIT  = 10'h00A;
  localparam logic [9:0] ADDR_MIN_SYMBOLS    = 10'h00B;
  localparam logic [9:0] ADDR_GAINS          = 10'h00C;
  localparam logic [9:0] ADDR_CTX_CLEAR      = 10'h00D;
  localparam logic [9:0] ADDR_PASS_CYCLES    = 10'h00E;

  // Port registers and transaction state
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic        ar_full_q;
  logic [9:0]  aw_addr_q;
  logic [23:0] w_data_q;
  logic [2:0]  w_strb_q;
  logic [9:0]  ar_addr_q;
  logic        start_wait_q;
  logic        read_wait_q;
  logic        start_request_q;
  logic        mem_request_q;
  logic [9:0]  mem_address_q;
  logic [15:0] ctx_clear_q;

  // Register file
  logic [3:0]  channel_q;
  logic [7:0]  rate_enable_q;
  logic [23:0] cap_timeout_q;
  logic [7:0]  sof_thresh_q;
  logic [7:0]  pls_thresh_q;
  logic [2:0]  retries_q;
  logic [2:0]  carrier_passes_q;
  logic [17:0] scramble_init_q;
  logic [12:0] min_symbols_q;
  logic [19:0] gains_q;
  logic [17:0] rate_q [8];

  // Next state
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_take;
  logic        r_take;
  logic        aw_full_d;
  logic        w_full_d;
  logic        ar_full_d;
  logic        bvalid_d;
  logic [1:0]  bresp_d;
  logic        rvalid_d;
  logic [1:0]  rresp_d;
  logic [31:0] rdata_d;
  logic        start_wait_d;
  logic        read_wait_d;
  logic        start_request_d;
  logic        mem_request_d;
  logic        register_write;
  logic [15:0] ctx_clear_d;
  logic [31:0] local_data;
  logic        local_error;
  logic        ar_is_core;
  logic        write_ready_to_run;
  logic        write_known;
  logic        start_go_q;
  logic [23:0] write_mask;
  logic [23:0] write_old;
  logic [23:0] write_value;

  assign aw_take = cfg_awvalid & cfg_awready;
  assign w_take  = cfg_wvalid & cfg_wready;
  assign ar_take = cfg_arvalid & cfg_arready;
  assign b_take  = cfg_bvalid & cfg_bready;
  assign r_take  = cfg_rvalid & cfg_rready;

  // Local read data
  always_comb begin
    local_data  = '0;
    local_error = 1'b0;
    case (ar_addr_q)
      ADDR_ID:             local_data = BLOCK_ID;
      ADDR_START:          local_data = '0;
      ADDR_CHANNEL:        local_data = {28'h0, channel_q};
      ADDR_RATE_EN:        local_data = {24'h0, rate_enable_q};
      ADDR_CAP_TIMEOUT:    local_data = {8'h0, cap_timeout_q};
      ADDR_SOF_THRESH:     local_data = {24'h0, sof_thresh_q};
      ADDR_PLS_THRESH:     local_data = {24'h0, pls_thresh_q};
      ADDR_RETRIES:        local_data = {29'h0, retries_q};
      ADDR_CARRIER_PASSES: local_data = {29'h0, carrier_passes_q};
      ADDR_SCRAMBLE_INIT:  local_data = {14'h0, scramble_init_q};
      ADDR_MIN_SYMBOLS:    local_data = {19'h0, min_symbols_q};
      ADDR_GAINS:          local_data = {12'h0, gains_q};
      ADDR_CTX_CLEAR:      local_data = '0;
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: begin
        local_data = {14'h0, rate_q[ar_addr_q[2:0]]};
      end
      default:             local_error = 1'b1;
    endcase
  end

  // STATUS, PASS_CYCLES, RESULT0..3, CTX and SYM are read from the core
  assign ar_is_core = (ar_addr_q == ADDR_STATUS) | (ar_addr_q == ADDR_PASS_CYCLES)
                    | (ar_addr_q[9:2] == 8'h06) | (ar_addr_q[9:8] != 2'b00);

  // Writable addresses that complete with OKAY
  always_comb begin
    case (aw_addr_q)
      ADDR_CHANNEL, ADDR_RATE_EN, ADDR_CAP_TIMEOUT, ADDR_SOF_THRESH,
      ADDR_PLS_THRESH, ADDR_RETRIES, ADDR_CARRIER_PASSES, ADDR_SCRAMBLE_INIT,
      ADDR_MIN_SYMBOLS, ADDR_GAINS, ADDR_CTX_CLEAR,
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: begin
        write_known = 1'b1;
      end
      default: begin
        write_known = 1'b0;
      end
    endcase
  end

  assign write_mask = {{8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

  assign write_ready_to_run = aw_full_q & w_full_q & !ar_full_q & !rvalid_q & !bvalid_q & !start_wait_q;

  // Transaction control
  always_comb begin
    aw_full_d       = aw_full_q | aw_take;
    w_full_d        = w_full_q | w_take;
    ar_full_d       = ar_full_q | ar_take;
    bvalid_d        = bvalid_q & !b_take;
    bresp_d         = bresp_q;
    rvalid_d        = rvalid_q & !r_take;
    rresp_d         = rresp_q;
    rdata_d         = rdata_q;
    start_wait_d    = start_wait_q;
    read_wait_d     = read_wait_q;
    start_request_d = start_request_q;
    mem_request_d   = mem_request_q;
    register_write  = 1'b0;
    ctx_clear_d     = '0;

    // Read, served first
    if (read_wait_q) begin
      if (mem_ack) begin
        rvalid_d      = 1'b1;
        rresp_d       = mem_error ? SLVERR : OKAY;
        rdata_d       = mem_error ? 32'h0 : mem_data;
        ar_full_d     = 1'b0;
        read_wait_d   = 1'b0;
        mem_request_d = 1'b0;
      end
    end else if (ar_full_q && !rvalid_q) begin
      if (!ar_is_core) begin
        rvalid_d  = 1'b1;
        rresp_d   = local_error ? SLVERR : OKAY;
        rdata_d   = local_data;
        ar_full_d = 1'b0;
      end else if (!mem_ack) begin
        mem_request_d = 1'b1;
        read_wait_d   = 1'b1;
      end
    end

    // Write, once both halves are in and no read is pending
    if (start_wait_q) begin
      if (start_ack) begin
        bvalid_d        = 1'b1;
        bresp_d         = start_refused ? SLVERR : OKAY;
        aw_full_d       = 1'b0;
        w_full_d        = 1'b0;
        start_wait_d    = 1'b0;
        start_request_d = 1'b0;
      end
    end else if (write_ready_to_run) begin
      if (aw_addr_q == ADDR_START) begin
        if (!start_ack) begin
          start_request_d = 1'b1;
          start_wait_d    = 1'b1;
        end
      end else begin
        bvalid_d       = 1'b1;
        bresp_d        = write_known ? OKAY : SLVERR;
        aw_full_d      = 1'b0;
        w_full_d       = 1'b0;
        register_write = write_known;
        if (aw_addr_q == ADDR_CTX_CLEAR) begin
          ctx_clear_d = w_data_q[15:0] & write_mask[15:0];
        end
      end
    end
  end

  // Transaction registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full_q       <= 1'b0;
      w_full_q        <= 1'b0;
      ar_full_q       <= 1'b0;
      bvalid_q        <= 1'b0;
      bresp_q         <= OKAY;
      rvalid_q        <= 1'b0;
      rresp_q         <= OKAY;
      rdata_q         <= '0;
      start_wait_q    <= 1'b0;
      read_wait_q     <= 1'b0;
      start_request_q <= 1'b0;
      mem_request_q   <= 1'b0;
      ctx_clear_q     <= '0;
      awready_q       <= 1'b1;
      wready_q        <= 1'b1;
      arready_q       <= 1'b1;
    end else begin
      aw_full_q       <= aw_full_d;
      w_full_q        <= w_full_d;
      ar_full_q       <= ar_full_d;
      bvalid_q        <= bvalid_d;
      bresp_q         <= bresp_d;
      rvalid_q        <= rvalid_d;
      rresp_q         <= rresp_d;
      rdata_q         <= rdata_d;
      start_wait_q    <= start_wait_d;
      read_wait_q     <= read_wait_d;
      start_request_q <= start_request_d;
      mem_request_q   <= mem_request_d;
      ctx_clear_q     <= ctx_clear_d;
      awready_q       <= !aw_full_d & !ar_full_d & !rvalid_d & !bvalid_d;
      wready_q        <= !w_full_d & !ar_full_d & !rvalid_d & !bvalid_d;
      arready_q       <= !ar_full_d & !rvalid_d & !bvalid_d & !(aw_full_d & w_full_d);
    end
  end

  // Request payloads, held while their valid is set
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr_q <= cfg_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= cfg_wdata[23:0];
      w_strb_q <= cfg_wstrb[2:0];
    end
    if (ar_take) begin
      ar_addr_q <= cfg_araddr[11:2];
    end
    if (!mem_request_q) begin
      mem_address_q <= ar_addr_q;
    end
    if (!start_request_q) begin
      start_go_q <= w_strb_q[0] & w_data_q[0];
    end
  end

  // Register file, written byte by byte
  always_comb begin
    case (aw_addr_q)
      ADDR_CHANNEL:        write_old = {20'h0, channel_q};
      ADDR_RATE_EN:        write_old = {16'h0, rate_enable_q};
      ADDR_CAP_TIMEOUT:    write_old = cap_timeout_q;
      ADDR_SOF_THRESH:     write_old = {16'h0, sof_thresh_q};
      ADDR_PLS_THRESH:     write_old = {16'h0, pls_thresh_q};
      ADDR_RETRIES:        write_old = {21'h0, retries_q};
      ADDR_CARRIER_PASSES: write_old = {21'h0, carrier_passes_q};
      ADDR_SCRAMBLE_INIT:  write_old = {6'h0, scramble_init_q};
      ADDR_MIN_SYMBOLS:    write_old = {11'h0, min_symbols_q};
      ADDR_GAINS:          write_old = {4'h0, gains_q};
      default:             write_old = {6'h0, rate_q[aw_addr_q[2:0]]};
    endcase
  end

  assign write_value = (write_old & ~write_mask) | (w_data_q & write_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_q        <= 4'h0;
      rate_enable_q    <= 8'h01;
      cap_timeout_q    <= 24'h04_0000;
      sof_thresh_q     <= 8'h38;
      pls_thresh_q     <= 8'hE0;
      retries_q        <= 3'd3;
      carrier_passes_q <= 3'd4;
      scramble_init_q  <= 18'h0_0001;
      min_symbols_q    <= 13'h0400;
      gains_q          <= 20'h6_5742;
      for (int index = 0; index < 8; index++) begin
        rate_q[index] <= 18'h2_0000;
      end
    end else if (register_write) begin
      case (aw_addr_q)
        ADDR_CHANNEL:        channel_q        <= write_value[3:0];
        ADDR_RATE_EN:        rate_enable_q    <= write_value[7:0];
        ADDR_CAP_TIMEOUT:    cap_timeout_q    <= write_value[23:0];
        ADDR_SOF_THRESH:     sof_thresh_q     <= write_value[7:0];
        ADDR_PLS_THRESH:     pls_thresh_q     <= write_value[7:0];
        ADDR_RETRIES:        retries_q        <= write_value[2:0];
        ADDR_CARRIER_PASSES: carrier_passes_q <= write_value[2:0];
        ADDR_SCRAMBLE_INIT:  scramble_init_q  <= write_value[17:0];
        ADDR_MIN_SYMBOLS:    min_symbols_q    <= write_value[12:0];
        ADDR_GAINS:          gains_q          <= write_value[19:0];
        10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017: begin
          rate_q[aw_addr_q[2:0]] <= write_value[17:0];
        end
        default: ;
      endcase
    end
  end

  // Outputs
  assign cfg_awready = awready_q & rst_n;
  assign cfg_wready  = wready_q & rst_n;
  assign cfg_arready = arready_q & rst_n;
  assign cfg_bvalid  = bvalid_q & rst_n;
  assign cfg_bresp   = bresp_q;
  assign cfg_rvalid  = rvalid_q & rst_n;
  assign cfg_rresp   = rresp_q;
  assign cfg_rdata   = rdata_q;

  assign channel        = channel_q;
  assign rate_enable    = rate_enable_q;
  assign cap_timeout    = cap_timeout_q;
  assign sof_thresh     = sof_thresh_q;
  assign pls_thresh     = pls_thresh_q;
  assign retries        = retries_q;
  assign carrier_passes = carrier_passes_q;
  assign scramble_init  = scramble_init_q;
  assign min_symbols    = min_symbols_q;
  assign gains          = gains_q;
  assign ctx_clear      = ctx_clear_q;
  assign start_request  = start_request_q;
  assign start_go       = start_go_q;
  assign mem_request    = mem_request_q;
  assign mem_address    = mem_address_q;

  for (genvar index = 0; index < 8; index++) begin : g_rate
    assign rates[18*index +: 18] = rate_q[index];
  end

endmodule
