// Pass sequencer.
//
// A start samples the configuration, checks it, loads the channel's taps
// when its context is valid, captures, and then runs the rate search, the
// header pass, the decoder and the carrier passes as one pass_start to all
// pass units at a time. A pass ends when every unit has given its done
// strobe. A miss after the header pass recaptures until the retry count is
// used up, and every acquisition ends in exactly one record.
module acq_seq #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration registers, sampled at start
  input  logic [3:0]   cfg_channel,
  input  logic [7:0]   cfg_rate_enable,
  input  logic [23:0]  cfg_cap_timeout,
  input  logic [7:0]   cfg_sof_thresh,
  input  logic [7:0]   cfg_pls_thresh,
  input  logic [2:0]   cfg_retries,
  input  logic [2:0]   cfg_carrier_passes,
  input  logic [17:0]  cfg_scramble_init,
  input  logic [12:0]  cfg_min_symbols,
  input  logic [19:0]  cfg_gains,
  input  logic [143:0] cfg_rates,

  // Register bridge
  input  logic         start_request,
  input  logic         start_go,
  output logic         start_ack,
  output logic         start_refused,
  input  logic         mem_request,
  input  logic [9:0]   mem_address,
  output logic         mem_ack,
  output logic         mem_error,
  output logic [31:0]  mem_data,
  output logic         busy,
  input  logic [127:0] last_record,

  // Capture
  output logic         cap_arm,
  output logic         cap_stop,
  input  logic         cap_done,
  input  logic         cap_ok,
  input  logic [31:0]  cap_window_start,
  input  logic         cap_in_reset,

  // Pass control
  output logic         pass_start,
  input  logic         fb_valid,
  input  logic         fb_ready,
  input  logic         sym_valid,
  input  logic [12:0]  sym_index,
  input  logic         sym_last,

  // Resampler
  output logic [17:0]  rs_rate,
  output logic [3:0]   rs_kp,
  output logic [3:0]   rs_ki,
  input  logic         rs_done,
  input  logic [31:0]  rs_metric,
  input  logic [17:0]  rs_loop_rate,
  output logic         rs_warm,
  output logic [17:0]  rs_start,
  input  logic [17:0]  rs_offset,

  // Correlator
  output logic         sof_en,
  output logic [7:0]   sof_thresh,
  input  logic         sof_done,
  input  logic         sof_found,
  input  logic [12:0]  sof_index,
  input  logic [13:0]  sof_pos,
  input  logic [15:0]  sof_freq,
  input  logic [15:0]  sof_peak,
  input  logic [15:0]  sof_mean_mag,

  // Decoder
  output logic         pls_start,
  output logic [15:0]  pls_freq_in,
  output logic [7:0]   pls_thresh,
  input  logic         pls_done,
  input  logic         pls_ok,
  input  logic [4:0]   pls_modcod,
  input  logic [1:0]   pls_type,
  input  logic [15:0]  pls_freq,
  input  logic [11:0]  pls_phase,
  input  logic [11:0]  pls_metric,

  // Carrier
  output logic         car_mode,
  output logic         car_first,
  output logic         car_warm,
  output logic [12:0]  car_frame_index,
  output logic [15:0]  car_freq_in,
  output logic [11:0]  car_phase_in,
  output logic [4:0]   car_modcod,
  output logic [1:0]   car_type,
  output logic [17:0]  car_scramble_init,
  output logic [3:0]   car_kp,
  output logic [3:0]   car_ki,
  output logic [3:0]   car_mu,
  output logic [15:0]  car_mean_mag,
  output logic [191:0] car_taps_in,
  input  logic         car_done,
  input  logic [15:0]  car_freq_out,
  input  logic [11:0]  car_phase_out,
  input  logic [191:0] car_taps_out,

  // Symbol store
  output logic         sym_header_phase,
  output logic         sym_carrier_phase,
  output logic         sym_carrier_bank,
  output logic         sym_bridge_read,
  output logic         sym_bridge_bank,
  output logic [7:0]   sym_bridge_address,
  input  logic [31:0]  sym_bridge_data,

  // Context store
  output logic         ctx_read,
  output logic         ctx_write,
  output logic [6:0]   ctx_address,
  output logic [63:0]  ctx_write_data,
  output logic         ctx_bridge_read,
  output logic [6:0]   ctx_bridge_address,
  input  logic [63:0]  ctx_read_data,
  input  logic [15:0]  ctx_valid,
  output logic         ctx_valid_set,
  output logic [3:0]   ctx_valid_channel,

  // Result buffer
  output logic         record_write,
  output logic [127:0] record_data,
  input  logic         record_full
);

  localparam logic [2:0] STATUS_OK            = 3'd0;
  localparam logic [2:0] STATUS_NO_DATA       = 3'd1;
  localparam logic [2:0] STATUS_NO_SOF        = 3'd2;
  localparam logic [2:0] STATUS_CAPTURE_RESET = 3'd3;
  localparam logic [2:0] STATUS_BAD_CONFIG    = 3'd4;
  localparam logic [2:0] STATUS_BAD_HEADER    = 3'd5;
  localparam logic [2:0] STATUS_SHORT_WINDOW  = 3'd6;

  localparam logic [17:0] RATE_MIN   = 18'h1_8000;
  localparam int          HEADER_LEN = 90;

  typedef enum logic [4:0] {
    S_IDLE,
    S_CHECK,
    S_WARM_READ,
    S_WARM_DRAIN,
    S_CAPTURE_ARM,
    S_CAPTURE_WAIT,
    S_RATE_NEXT,
    S_HEADER_SETUP,
    S_CARRIER_SETUP,
    S_PASS_START,
    S_PASS_WAIT,
    S_PASS_END,
    S_HEADER_CHECK,
    S_DECODE_WAIT,
    S_WINDOW_CHECK,
    S_MISS,
    S_SAVE,
    S_RECORD_PREP,
    S_RECORD
  } state_t;

  typedef enum logic [1:0] {
    PASS_RATE,
    PASS_HEADER,
    PASS_CARRIER
  } pass_kind_t;

  state_t      state_q;
  pass_kind_t  pass_kind_q;

  // Sampled configuration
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

  // Acquisition state
  logic [2:0]  status_q;
  logic [2:0]  retries_used_q;
  logic        warm_q;
  logic [2:0]  tap_count_q;
  logic [1:0]  warm_pipe_q;
  logic [2:0]  warm_tap_q [2];
  logic [31:0] tap_q [TAPS];
  logic [3:0]  timeout_prescale_q;
  logic [23:0] timeout_count_q;
  logic [31:0] window_start_q;
  logic [2:0]  rate_index_q;
  logic        best_valid_q;
  logic [2:0]  best_index_q;
  logic [31:0] best_metric_q;
  logic [17:0] offset_q;
  logic [17:0] best_offset_q;
  logic [31:0] metric_q;
  logic [17:0] loop_rate_q;
  logic        rs_seen_q;
  logic        sof_seen_q;
  logic        car_seen_q;
  logic        pass_active_q;
  logic        counting_q;
  logic [15:0] cycle_count_q;
  logic [13:0] symbols_q;
  logic        sof_found_q;
  logic [12:0] sof_index_q;
  logic [13:0] sof_pos_q;
  logic [15:0] sof_freq_q;
  logic [15:0] sof_peak_q;
  logic [15:0] sof_mean_mag_q;
  logic [13:0] header_end_q;
  logic [13:0] window_left_q;
  logic [4:0]  modcod_q;
  logic [1:0]  frame_type_q;
  logic [11:0] pls_phase_q;
  logic [11:0] pls_metric_q;
  logic [2:0]  carrier_pass_q;
  logic        carrier_bank_q;
  logic [15:0] freq_q;
  logic [11:0] phase_q;
  logic [31:0] frame_start_q;
  logic [2:0]  save_word_q;

  // Strobes and bridge
  logic        cap_arm_q;
  logic        cap_stop_q;
  logic        cap_reset_q;
  logic        pass_start_q;
  logic        pls_start_q;
  logic        start_ack_q;
  logic        start_refused_q;
  logic        mem_ack_q;
  logic        mem_error_q;
  logic [31:0] mem_data_q;
  logic        mem_wait_q;
  logic        mem_is_ram;
  logic [2:0]  mem_pipe_q;
  logic        mem_is_sym_q;
  logic        mem_high_q;
  logic [2:0]  last_status_q;
  logic [2:0]  last_retries_q;
  logic [15:0] pass_cycles_q;

  logic        idle;
  logic        start_accept;
  logic [31:0] core_register;
  logic [7:0]  rate_in_range;
  logic        config_bad;
  logic        all_done;
  logic        fb_take;
  logic        timeout_hit;
  logic [2:0]  last_carrier_pass;
  logic        capture_lost;

  assign idle = state_q == S_IDLE;

  // Configuration check
  for (genvar index = 0; index < 8; index++) begin : g_rate_check
    assign rate_in_range[index] = rate_q[index] >= RATE_MIN;
  end

  assign config_bad = (rate_enable_q == 8'h00) | ((rate_enable_q & ~rate_in_range) != 8'h00);

  assign all_done = (rs_seen_q | rs_done) & (sof_seen_q | sof_done) & (car_seen_q | car_done);
  assign fb_take = fb_valid & fb_ready;
  assign timeout_hit = (timeout_count_q == cap_timeout_q);
  assign last_carrier_pass = (carrier_passes_q == 3'd0) ? 3'd0 : carrier_passes_q - 3'd1;
  assign capture_lost = cap_reset_q | cap_in_reset;

  // Sampled configuration, no reset
  always_ff @(posedge clk) begin
    if (start_accept) begin
      channel_q        <= cfg_channel;
      rate_enable_q    <= cfg_rate_enable;
      cap_timeout_q    <= cfg_cap_timeout;
      sof_thresh_q     <= cfg_sof_thresh;
      pls_thresh_q     <= cfg_pls_thresh;
      retries_q        <= cfg_retries;
      carrier_passes_q <= cfg_carrier_passes;
      scramble_init_q  <= cfg_scramble_init;
      min_symbols_q    <= cfg_min_symbols;
      gains_q          <= cfg_gains;
      for (int index = 0; index < 8; index++) begin
        rate_q[index] <= cfg_rates[18*index +: 18];
      end
    end
  end

  // Start handshake. It keeps answering while the core is in reset, with
  // a refusal, so the register side never has to watch the core reset.
  always_ff @(posedge clk) begin
    if (!start_request) begin
      start_ack_q     <= 1'b0;
      start_refused_q <= 1'b0;
    end else if (!start_ack_q) begin
      start_ack_q     <= 1'b1;
      start_refused_q <= !rst_n | (start_go & !idle);
    end
  end

  assign start_accept = idle & start_request & start_go & !start_ack_q;

  // Main state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= S_IDLE;
      pass_kind_q    <= PASS_RATE;
      cap_arm_q      <= 1'b0;
      cap_stop_q     <= 1'b0;
      cap_reset_q    <= 1'b0;
      pass_start_q   <= 1'b0;
      pls_start_q    <= 1'b0;
      pass_active_q  <= 1'b0;
      counting_q     <= 1'b0;
      last_status_q  <= STATUS_OK;
      last_retries_q <= 3'd0;
      pass_cycles_q  <= 16'd0;
      warm_pipe_q    <= 2'b00;
    end else begin
      cap_arm_q      <= 1'b0;
      cap_stop_q     <= 1'b0;
      pass_start_q   <= 1'b0;
      pls_start_q    <= 1'b0;
      warm_pipe_q    <= {warm_pipe_q[0], state_q == S_WARM_READ};

      // Capture resets since the last arm
      if (cap_arm_q) begin
        cap_reset_q <= 1'b0;
      end else if (cap_in_reset) begin
        cap_reset_q <= 1'b1;
      end

      // Header pass cycle count, from the first word read to the done event
      if (state_q == S_PASS_START) begin
        counting_q <= 1'b0;
      end else if (pass_active_q && pass_kind_q == PASS_HEADER && !counting_q && fb_take) begin
        counting_q <= 1'b1;
      end

      case (state_q)
        S_IDLE: begin
          if (start_accept) begin
            state_q <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (config_bad) begin
            status_q <= STATUS_BAD_CONFIG;
            state_q  <= S_RECORD_PREP;
          end else if (warm_q) begin
            state_q <= S_WARM_READ;
          end else begin
            cap_arm_q <= 1'b1;
            state_q   <= S_CAPTURE_WAIT;
          end
        end

        // Warm start, one tap word a cycle
        S_WARM_READ: begin
          if (tap_count_q == 3'(TAPS - 1)) begin
            state_q <= S_WARM_DRAIN;
          end
        end

        S_WARM_DRAIN: begin
          if (warm_pipe_q == 2'b00) begin
            state_q <= S_CAPTURE_ARM;
          end
        end

        S_CAPTURE_ARM: begin
          cap_arm_q <= 1'b1;
          state_q   <= S_CAPTURE_WAIT;
        end

        S_CAPTURE_WAIT: begin
          if (cap_done) begin
            if (cap_ok) begin
              state_q <= S_RATE_NEXT;
            end else begin
              status_q <= STATUS_CAPTURE_RESET;
              state_q  <= S_RECORD_PREP;
            end
          end else if (cap_in_reset) begin
            cap_stop_q <= 1'b1;
            status_q   <= STATUS_CAPTURE_RESET;
            state_q    <= S_RECORD_PREP;
          end else if (timeout_hit) begin
            cap_stop_q <= 1'b1;
            status_q   <= STATUS_NO_DATA;
            state_q    <= S_RECORD_PREP;
          end
        end

        // Rate search over the enabled candidates in index order
        S_RATE_NEXT: begin
          if (rate_enable_q[rate_index_q]) begin
            pass_kind_q <= PASS_RATE;
            state_q     <= S_PASS_START;
          end else if (rate_index_q == 3'd7) begin
            state_q <= S_HEADER_SETUP;
          end
        end

        S_HEADER_SETUP: begin
          pass_kind_q <= PASS_HEADER;
          state_q     <= S_PASS_START;
        end

        S_CARRIER_SETUP: begin
          pass_kind_q <= PASS_CARRIER;
          state_q     <= S_PASS_START;
        end

        S_PASS_START: begin
          pass_start_q  <= 1'b1;
          pass_active_q <= 1'b1;
          state_q       <= S_PASS_WAIT;
        end

        S_PASS_WAIT: begin
          if (all_done) begin
            pass_active_q <= 1'b0;
            state_q       <= S_PASS_END;
            if (pass_kind_q == PASS_HEADER) begin
              pass_cycles_q <= cycle_count_q;
            end
          end
        end

        S_PASS_END: begin
          case (pass_kind_q)
            PASS_RATE: begin
              if (rate_index_q == 3'd7) begin
                state_q <= S_HEADER_SETUP;
              end else begin
                state_q <= S_RATE_NEXT;
              end
            end
            PASS_HEADER: begin
              state_q <= S_HEADER_CHECK;
            end
            default: begin
              if (carrier_pass_q == last_carrier_pass) begin
                state_q <= S_SAVE;
              end else begin
                state_q <= S_CARRIER_SETUP;
              end
            end
          endcase
        end

        // A peak whose header is cut off by the window end is a miss
        S_HEADER_CHECK: begin
          if (!sof_found_q || header_end_q > symbols_q) begin
            status_q <= STATUS_NO_SOF;
            state_q  <= S_MISS;
          end else begin
            pls_start_q <= 1'b1;
            state_q     <= S_DECODE_WAIT;
          end
        end

        S_DECODE_WAIT: begin
          if (pls_done) begin
            if (pls_ok) begin
              state_q <= S_WINDOW_CHECK;
            end else begin
              status_q <= STATUS_BAD_HEADER;
              state_q  <= S_MISS;
            end
          end
        end

        S_WINDOW_CHECK: begin
          if (window_left_q < {1'b0, min_symbols_q}) begin
            status_q <= STATUS_SHORT_WINDOW;
            state_q  <= S_MISS;
          end else begin
            state_q <= S_CARRIER_SETUP;
          end
        end

        S_MISS: begin
          if (retries_used_q < retries_q) begin
            state_q <= S_CAPTURE_ARM;
          end else begin
            state_q <= S_RECORD_PREP;
          end
        end

        // Context save, only after a good acquisition
        S_SAVE: begin
          if (save_word_q == 3'(TAPS)) begin
            status_q <= STATUS_OK;
            state_q  <= S_RECORD_PREP;
          end
        end

        S_RECORD_PREP: begin
          state_q <= S_RECORD;
        end

        S_RECORD: begin
          if (!record_full) begin
            last_status_q  <= status_q;
            last_retries_q <= retries_used_q;
            state_q        <= S_IDLE;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase

      // A capture reset after the window was taken restarts ctime under
      // its frame start, so the acquisition ends at the next point where
      // no unit is running, before any save (DR-23).
      if (capture_lost && (state_q == S_PASS_END || state_q == S_WINDOW_CHECK || state_q == S_MISS)) begin
        status_q <= STATUS_CAPTURE_RESET;
        state_q  <= S_RECORD_PREP;
      end
    end
  end

  // Counters and captured results, no reset needed
  always_ff @(posedge clk) begin
    if (counting_q && cycle_count_q != 16'hFFFF) begin
      cycle_count_q <= cycle_count_q + 16'd1;
    end else if (!counting_q) begin
      cycle_count_q <= 16'd1;
    end

    if (state_q == S_CAPTURE_WAIT) begin
      timeout_prescale_q <= timeout_prescale_q + 4'd1;
      if (timeout_prescale_q == 4'hF) begin
        timeout_count_q <= timeout_count_q + 24'd1;
      end
    end else begin
      timeout_prescale_q <= 4'd0;
      timeout_count_q    <= 24'd0;
    end

    case (state_q)
      // Pass parameters get known values at start, because the carrier
      // also runs in the rate and header passes and must not see X there.
      S_IDLE: begin
        warm_q         <= ctx_valid[cfg_channel];
        retries_used_q <= 3'd0;
        tap_count_q    <= 3'd0;
        carrier_pass_q <= 3'd0;
        carrier_bank_q <= 1'b1;
        sof_index_q    <= 13'd0;
        sof_mean_mag_q <= 16'd0;
        sof_freq_q     <= 16'd0;
        modcod_q       <= 5'd0;
        frame_type_q   <= 2'd0;
        pls_phase_q    <= 12'd0;
        freq_q         <= 16'd0;
        rs_rate        <= 18'd0;
        rs_warm        <= 1'b0;
        rs_start       <= 18'd0;
        for (int tap = 0; tap < TAPS; tap++) begin
          tap_q[tap] <= 32'd0;
        end
      end
      S_WARM_READ: begin
        tap_count_q <= tap_count_q + 3'd1;
      end
      S_CAPTURE_WAIT: begin
        window_start_q <= cap_window_start;
        rate_index_q   <= 3'd0;
        best_valid_q   <= 1'b0;
      end
      S_RATE_NEXT: begin
        rs_rate <= rate_q[rate_index_q];
        rs_warm <= 1'b0;
        if (!rate_enable_q[rate_index_q] && rate_index_q != 3'd7) begin
          rate_index_q <= rate_index_q + 3'd1;
        end
      end
      S_HEADER_SETUP: begin
        rs_rate          <= rate_q[best_index_q];
        rs_warm          <= 1'b1;
        rs_start         <= best_offset_q;
        carrier_pass_q   <= 3'd0;
        carrier_bank_q   <= 1'b1;
      end
      S_CARRIER_SETUP: begin
        if (pass_kind_q == PASS_CARRIER) begin
          carrier_pass_q <= carrier_pass_q + 3'd1;
          carrier_bank_q <= !carrier_bank_q;
        end
      end
      S_PASS_END: begin
        if (pass_kind_q == PASS_RATE) begin
          if (!best_valid_q || metric_q > best_metric_q) begin
            best_valid_q  <= 1'b1;
            best_index_q  <= rate_index_q;
            best_metric_q <= metric_q;
            best_offset_q <= offset_q;
          end
          rate_index_q <= rate_index_q + 3'd1;
        end
        if (pass_kind_q == PASS_HEADER) begin
          header_end_q <= {1'b0, sof_index_q} + 14'(HEADER_LEN);
        end
        if (pass_kind_q == PASS_CARRIER) begin
          freq_q  <= car_freq_out;
          phase_q <= car_phase_out;
          for (int tap = 0; tap < TAPS; tap++) begin
            tap_q[tap] <= car_taps_out[32*tap +: 32];
          end
        end
      end
      S_HEADER_CHECK: begin
        window_left_q <= symbols_q - header_end_q;
      end
      S_DECODE_WAIT: begin
        if (pls_done) begin
          modcod_q     <= pls_modcod;
          frame_type_q <= pls_type;
          pls_phase_q  <= pls_phase;
          pls_metric_q <= pls_metric;
          freq_q       <= pls_freq;
          save_word_q  <= 3'd0;
        end
      end
      S_MISS: begin
        if (retries_used_q < retries_q && !capture_lost) begin
          retries_used_q <= retries_used_q + 3'd1;
        end
      end
      S_SAVE: begin
        save_word_q <= save_word_q + 3'd1;
      end
      S_RECORD_PREP: begin
        frame_start_q <= window_start_q + {18'h0, sof_pos_q};
      end
      default: ;
    endcase

    // Warm start taps, two cycles after each read
    warm_tap_q[0] <= tap_count_q;
    warm_tap_q[1] <= warm_tap_q[0];
    if (warm_pipe_q[1]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (warm_tap_q[1] == 3'(tap)) begin
          tap_q[tap] <= ctx_read_data[31:0];
        end
      end
    end

    // Unit results, taken at their done strobes
    if (pass_active_q && rs_done) begin
      metric_q <= rs_metric;
      offset_q <= rs_offset;
      if (pass_kind_q == PASS_HEADER) begin
        loop_rate_q <= rs_loop_rate;
      end
    end
    if (pass_active_q && sof_done && pass_kind_q == PASS_HEADER) begin
      sof_found_q    <= sof_found;
      sof_index_q    <= sof_index;
      sof_pos_q      <= sof_pos;
      sof_freq_q     <= sof_freq;
      sof_peak_q     <= sof_peak;
      sof_mean_mag_q <= sof_mean_mag;
    end
    if (pass_active_q && sym_valid && sym_last && pass_kind_q == PASS_HEADER) begin
      symbols_q <= {1'b0, sym_index} + 14'd1;
    end

    if (state_q == S_PASS_START) begin
      rs_seen_q  <= 1'b0;
      sof_seen_q <= 1'b0;
      car_seen_q <= 1'b0;
    end else begin
      rs_seen_q  <= rs_seen_q | rs_done;
      sof_seen_q <= sof_seen_q | sof_done;
      car_seen_q <= car_seen_q | car_done;
    end
  end

  // Register bridge reads. Core registers answer in the cycle after the
  // request, RAM words three cycles later and only while idle. The
  // responder also answers in reset, with 0x80 for STATUS and SLVERR for
  // RESULT, CTX and SYM.
  always_comb begin
    core_register = '0;
    if (mem_address == 10'h002) begin
      core_register = {ctx_valid, 8'h00, 1'b0, last_retries_q, last_status_q, !idle};
    end else if (mem_address == 10'h00E) begin
      core_register = {16'h0, pass_cycles_q};
    end else begin
      core_register = last_record[32*mem_address[1:0] +: 32];
    end
  end

  assign mem_is_ram = mem_address[9:8] != 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wait_q <= 1'b0;
      mem_pipe_q <= 3'b000;
    end else begin
      mem_pipe_q <= {mem_pipe_q[1:0], mem_request & !mem_ack_q & !mem_wait_q & mem_is_ram & idle};
      if (mem_request && !mem_ack_q && !mem_wait_q && mem_is_ram && idle) begin
        mem_wait_q <= 1'b1;
      end else if (mem_pipe_q[2]) begin
        mem_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!mem_request) begin
      mem_ack_q   <= 1'b0;
      mem_error_q <= 1'b0;
    end else if (!rst_n) begin
      if (!mem_ack_q) begin
        mem_ack_q   <= 1'b1;
        mem_error_q <= mem_address != 10'h002 && mem_address != 10'h00E;
        mem_data_q  <= (mem_address == 10'h002) ? 32'h0000_0080 : 32'h0;
      end
    end else if (mem_pipe_q[2]) begin
      mem_ack_q   <= 1'b1;
      mem_error_q <= 1'b0;
      if (mem_is_sym_q) begin
        mem_data_q <= sym_bridge_data;
      end else if (mem_high_q) begin
        mem_data_q <= ctx_read_data[63:32];
      end else begin
        mem_data_q <= ctx_read_data[31:0];
      end
    end else if (!mem_ack_q && !mem_wait_q) begin
      if (!mem_is_ram) begin
        mem_ack_q   <= 1'b1;
        mem_error_q <= 1'b0;
        mem_data_q  <= core_register;
      end else if (!idle) begin
        mem_ack_q   <= 1'b1;
        mem_error_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_request && !mem_ack_q && !mem_wait_q) begin
      mem_is_sym_q <= mem_address[9];
      mem_high_q   <= mem_address[0];
    end
  end

  // Bridge read strobes go out in the cycle after the request is taken
  assign sym_bridge_read    = mem_pipe_q[0] & mem_is_sym_q;
  assign sym_bridge_bank    = mem_address[8];
  assign sym_bridge_address = mem_address[7:0];
  assign ctx_bridge_read    = mem_pipe_q[0] & !mem_is_sym_q;
  assign ctx_bridge_address = mem_address[7:1];

  // Context RAM port of the sequencer
  always_comb begin
    ctx_read       = 1'b0;
    ctx_write      = 1'b0;
    ctx_address    = {channel_q, tap_count_q + 3'd1};
    ctx_write_data = '0;
    if (state_q == S_WARM_READ) begin
      ctx_read = 1'b1;
    end
    if (state_q == S_SAVE && save_word_q <= 3'(TAPS)) begin
      ctx_write   = 1'b1;
      ctx_address = {channel_q, save_word_q};
      if (save_word_q == 3'd0) begin
        ctx_write_data = {36'h0, phase_q, freq_q};
      end else begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (save_word_q == 3'(tap + 1)) begin
            ctx_write_data = {32'h0, tap_q[tap]};
          end
        end
      end
    end
  end

  // Pass parameters
  assign rs_kp             = gains_q[3:0];
  assign rs_ki             = gains_q[7:4];
  assign sof_en            = pass_kind_q == PASS_HEADER;
  assign sof_thresh        = sof_thresh_q;
  assign pls_freq_in       = sof_freq_q;
  assign pls_thresh        = pls_thresh_q;
  assign car_mode          = carrier_pass_q != 3'd0;
  assign car_first         = carrier_pass_q == 3'd0;
  assign car_warm          = warm_q;
  assign car_frame_index   = sof_index_q;
  assign car_freq_in       = freq_q;
  assign car_phase_in      = pls_phase_q;
  assign car_modcod        = modcod_q;
  assign car_type          = frame_type_q;
  assign car_scramble_init = scramble_init_q;
  assign car_kp            = gains_q[11:8];
  assign car_ki            = gains_q[15:12];
  assign car_mu            = gains_q[19:16];
  assign car_mean_mag      = sof_mean_mag_q;

  always_comb begin
    car_taps_in = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      car_taps_in[32*tap +: 32] = tap_q[tap];
    end
  end

  assign ctx_valid_channel = channel_q;

  assign sym_header_phase  = pass_active_q & (pass_kind_q == PASS_HEADER);
  assign sym_carrier_phase = pass_active_q & (pass_kind_q == PASS_CARRIER);
  assign sym_carrier_bank  = carrier_bank_q;

  // Record, with the fields of a failed acquisition held at 0
  always_comb begin
    record_data          = '0;
    record_data[93:90]   = channel_q;
    record_data[96:94]   = status_q;
    record_data[99:97]   = retries_used_q;
    if (status_q == STATUS_OK) begin
      record_data[31:0]    = frame_start_q;
      record_data[34:32]   = best_index_q;
      record_data[52:35]   = loop_rate_q;
      record_data[68:53]   = freq_q;
      record_data[80:69]   = phase_q;
      record_data[85:81]   = modcod_q;
      record_data[87:86]   = frame_type_q;
      record_data[89:88]   = {warm_q, carrier_bank_q};
      record_data[127:116] = pls_metric_q;
    end
    if (status_q == STATUS_OK || status_q == STATUS_NO_SOF || status_q == STATUS_BAD_HEADER) begin
      record_data[115:100] = sof_peak_q;
    end
  end

  // Outputs
  assign start_ack     = start_ack_q;
  assign start_refused = start_refused_q;
  assign mem_ack       = mem_ack_q;
  assign mem_error     = mem_error_q;
  assign mem_data      = mem_data_q;
  assign busy          = !idle;
  assign cap_arm       = cap_arm_q;
  assign cap_stop      = cap_stop_q;
  assign pass_start    = pass_start_q;
  assign pls_start     = pls_start_q;
  assign record_write  = (state_q == S_RECORD) & !record_full;

  // The valid bit is set with the record, so a clear applied while busy
  // never outlasts an ok acquisition's save (DR-22).
  assign ctx_valid_set = record_write & (status_q == STATUS_OK);

endmodule
