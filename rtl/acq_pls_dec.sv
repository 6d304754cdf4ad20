// Signalling field decoder for the stored header.
// For each of seven trial frequencies the header is read from the symbol
// store and streamed through one pipelined CORDIC three or four times:
// to measure the phase on the SOF, to measure the phase drift across the
// signalling field, and once per value of the seventh bit to make soft
// bits. The folded soft bits go through a serial Hadamard transform, and
// the largest magnitude over all trials picks MODCOD, type, frequency and
// phase.
module acq_pls_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pls_start,
  input  logic [15:0] pls_freq_in,
  input  logic [7:0]  pls_thresh,
  output logic        pls_rd_en,
  output logic [6:0]  pls_rd_addr,
  input  logic [31:0] pls_rd_data,
  output logic        pls_done,
  output logic        pls_ok,
  output logic [4:0]  pls_modcod,
  output logic [1:0]  pls_type,
  output logic [15:0] pls_freq,
  output logic [11:0] pls_phase,
  output logic [11:0] pls_metric
);

  // SOF_BITS is zero-padded to the full range of its 5-bit index
  localparam logic [31:0] SOF_BITS      = {6'd0, 26'h18D2E82};
  localparam logic [63:0] PLS_SCRAMBLE  = 64'h719D83C953422DFA;
  localparam logic [15:0] TRIAL_SPACING = 16'd512;
  localparam logic [15:0] FIRST_TRIAL   = 16'd1536;
  localparam logic [2:0]  LAST_TRIAL    = 3'd6;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    DRAIN,
    VECTOR,
    VECTOR_WAIT,
    REFINE,
    REFINE_APPLY,
    REFINE_SETUP,
    BUTTERFLY,
    PERMUTE,
    READOUT,
    SETTLE,
    COMPARE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    SOF_PHASE,
    DRIFT,
    SOFT_BITS
  } phase_t;

  state_t      state_q;
  phase_t      phase_q;
  logic [2:0]  trial_q;
  logic        fold_minus_q;
  logic [6:0]  read_count_q;
  logic [6:0]  out_count_q;
  logic [2:0]  stage_q;
  logic [2:0]  quad_q;
  logic [6:0]  read_length;
  logic        read_last;
  logic        phase_complete;

  // Trial frequency, phase and the angle of the symbol being read
  logic signed [15:0] trial_freq_q;
  logic signed [15:0] freq_q;
  logic signed [15:0] phase_offset_q;
  logic signed [15:0] sof_phase_q;
  logic signed [15:0] refined_freq_q;
  logic signed [15:0] refined_phase_q;
  logic signed [15:0] drift_angle_q;
  logic signed [10:0] delta_q;
  logic        [15:0] freq_sum_q;
  logic        [15:0] read_angle;
  logic        [15:0] freq_times_26;

  assign read_length   = phase_q == SOF_PHASE ? 7'd26 : 7'd64;
  assign read_last     = read_count_q == read_length - 7'd1;
  assign freq_times_26 = (freq_q <<< 4) + (freq_q <<< 3) + (freq_q <<< 1);
  assign read_angle    = -(16'h2000 + {1'b0, read_count_q[0], 14'd0} + freq_sum_q + phase_offset_q);

  // Store reads and the two-cycle alignment with their data
  logic        feed_valid_q [0:1];
  logic [15:0] feed_angle_q [0:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pls_rd_en       <= 1'b0;
      feed_valid_q[0] <= 1'b0;
      feed_valid_q[1] <= 1'b0;
    end else begin
      pls_rd_en       <= state_q == READ;
      feed_valid_q[0] <= pls_rd_en;
      feed_valid_q[1] <= feed_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    pls_rd_addr     <= (phase_q == SOF_PHASE ? 7'd0 : 7'd26) + read_count_q;
    feed_angle_q[0] <= read_angle;
    feed_angle_q[1] <= feed_angle_q[0];
    feed_angle_q[2] <= feed_angle_q[1];
  end

  // CORDIC, rotating stored symbols or finding the angle of a sum
  logic               cordic_in_valid;
  logic               cordic_in_vector;
  logic signed [13:0] cordic_in_x;
  logic signed [13:0] cordic_in_y;
  logic        [15:0] cordic_in_angle;
  logic               cordic_out_valid;
  logic signed [17:0] cordic_out_x;
  logic signed [17:0] cordic_out_y;
  logic        [15:0] cordic_out_angle;
  logic signed [22:0] sof_sum_x_q;
  logic signed [22:0] sof_sum_y_q;
  logic signed [23:0] drift_sum_x_q;
  logic signed [23:0] drift_sum_y_q;
  logic signed [13:0] vector_x;
  logic signed [13:0] vector_y;

  function automatic logic signed [13:0] saturate14(input logic signed [23:0] value);
    if (value > 24'sd8191) begin
      saturate14 = 14'sd8191;
    end else if (value < -24'sd8192) begin
      saturate14 = -14'sd8192;
    end else begin
      saturate14 = 14'(value);
    end
  endfunction

  always_comb begin
    if (phase_q == SOF_PHASE) begin
      vector_x = saturate14(24'(sof_sum_x_q >>> 6));
      vector_y = saturate14(24'(sof_sum_y_q >>> 6));
    end else begin
      vector_x = saturate14(drift_sum_x_q >>> 7);
      vector_y = saturate14(drift_sum_y_q >>> 7);
    end
  end

  assign cordic_in_valid  = feed_valid_q[1] || state_q == VECTOR;
  assign cordic_in_vector = state_q == VECTOR;
  assign cordic_in_x      = state_q == VECTOR ? vector_x : saturate14(24'(signed'(pls_rd_data[15:0])));
  assign cordic_in_y      = state_q == VECTOR ? vector_y : saturate14(24'(signed'(pls_rd_data[31:16])));
  assign cordic_in_angle  = feed_angle_q[2];

  acq_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cordic_in_valid),
    .in_vector (cordic_in_vector),
    .in_x      (cordic_in_x),
    .in_y      (cordic_in_y),
    .in_angle  (cordic_in_angle),
    .out_valid (cordic_out_valid),
    .out_x     (cordic_out_x),
    .out_y     (cordic_out_y),
    .out_angle (cordic_out_angle)
  );

  // Rotated symbols: SOF sum, drift sum, or soft bits and folding
  logic               rotated_valid;
  logic               known_bit;
  logic               scramble_bit;
  logic signed [8:0]  soft_value;
  logic signed [8:0]  soft_even_q;
  logic signed [8:0]  soft_clamped;
  logic signed [9:0]  folded;
  logic signed [9:0]  quad_buffer_q [0:2];
  logic               quad_ready;
  logic [14:0]        folded_sum_q;
  logic signed [11:0] soft_scaled;

  assign rotated_valid  = cordic_out_valid && state_q == DRAIN || cordic_out_valid && state_q == READ;
  assign known_bit      = SOF_BITS[5'd25 - 5'(out_count_q)];
  assign scramble_bit   = PLS_SCRAMBLE[6'd63 - 6'(out_count_q)];
  assign phase_complete = rotated_valid && out_count_q == read_length - 7'd1;
  assign soft_scaled    = 12'(cordic_out_x >>> 6);

  always_comb begin
    if (soft_scaled > 12'sd255) begin
      soft_clamped = 9'sd255;
    end else if (soft_scaled < -12'sd255) begin
      soft_clamped = -9'sd255;
    end else begin
      soft_clamped = 9'(soft_scaled);
    end
    soft_value = scramble_bit ? -soft_clamped : soft_clamped;
  end

  assign folded     = fold_minus_q ? 10'(soft_even_q) - 10'(soft_value) : 10'(soft_even_q) + 10'(soft_value);
  assign quad_ready = rotated_valid && phase_q == SOFT_BITS && out_count_q[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (state_q == IDLE || (state_q == READ && read_count_q == 7'd0 && !rotated_valid)) begin
      sof_sum_x_q   <= 23'sd0;
      sof_sum_y_q   <= 23'sd0;
      drift_sum_x_q <= 24'sd0;
      drift_sum_y_q <= 24'sd0;
      folded_sum_q  <= 15'd0;
    end else if (rotated_valid) begin
      case (phase_q)
        SOF_PHASE: begin
          if (known_bit) begin
            sof_sum_x_q <= sof_sum_x_q - 23'(cordic_out_x);
            sof_sum_y_q <= sof_sum_y_q - 23'(cordic_out_y);
          end else begin
            sof_sum_x_q <= sof_sum_x_q + 23'(cordic_out_x);
            sof_sum_y_q <= sof_sum_y_q + 23'(cordic_out_y);
          end
        end
        DRIFT: begin
          if (cordic_out_x[17]) begin
            drift_sum_x_q <= drift_sum_x_q - 24'(cordic_out_x);
            drift_sum_y_q <= drift_sum_y_q - 24'(cordic_out_y);
          end else begin
            drift_sum_x_q <= drift_sum_x_q + 24'(cordic_out_x);
            drift_sum_y_q <= drift_sum_y_q + 24'(cordic_out_y);
          end
        end
        default: begin
          if (out_count_q[0]) begin
            folded_sum_q <= folded_sum_q + (folded[9] ? 15'(-folded) : 15'(folded));
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rotated_valid && !out_count_q[0]) begin
      soft_even_q <= soft_value;
    end
    if (rotated_valid && out_count_q[0]) begin
      case (out_count_q[2:1])
        2'd0:    quad_buffer_q[0] <= folded;
        2'd1:    quad_buffer_q[1] <= folded;
        2'd2:    quad_buffer_q[2] <= folded;
        default: ;
      endcase
    end
  end

  // Hadamard array: shift by four through the butterflies, then rotate the
  // index bits, so that after five stages the array is in natural order
  logic signed [14:0] hadamard_q [0:31];
  logic signed [14:0] tail [0:3];

  always_comb begin
    if (state_q == BUTTERFLY || state_q == READOUT) begin
      tail[0] = hadamard_q[0] + hadamard_q[1];
      tail[1] = hadamard_q[0] - hadamard_q[1];
      tail[2] = hadamard_q[2] + hadamard_q[3];
      tail[3] = hadamard_q[2] - hadamard_q[3];
    end else begin
      tail[0] = 15'(quad_buffer_q[0]);
      tail[1] = 15'(quad_buffer_q[1]);
      tail[2] = 15'(quad_buffer_q[2]);
      tail[3] = 15'(folded);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == PERMUTE) begin
      for (int position = 0; position < 32; position++) begin
        hadamard_q[position] <= hadamard_q[((position << 1) & 31) | (position >> 4)];
      end
    end else if (quad_ready || state_q == BUTTERFLY || state_q == READOUT) begin
      for (int position = 0; position < 28; position++) begin
        hadamard_q[position] <= hadamard_q[position + 4];
      end
      for (int position = 0; position < 4; position++) begin
        hadamard_q[28 + position] <= tail[position];
      end
    end
  end

  // Largest magnitude in the quad at the head of the array, lowest index first
  logic [14:0] quad_magnitude [0:3];
  logic [14:0] pair_magnitude [0:1];
  logic [1:0]  pair_index [0:1];
  logic [14:0] quad_best_magnitude;
  logic [1:0]  quad_best_index;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      quad_magnitude[lane] = hadamard_q[lane][14] ? 15'(-hadamard_q[lane]) : 15'(hadamard_q[lane]);
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (quad_magnitude[2*pair+1] > quad_magnitude[2*pair]) begin
        pair_magnitude[pair] = quad_magnitude[2*pair+1];
        pair_index[pair]     = 2'(2*pair + 1);
      end else begin
        pair_magnitude[pair] = quad_magnitude[2*pair];
        pair_index[pair]     = 2'(2*pair);
      end
    end
    if (pair_magnitude[1] > pair_magnitude[0]) begin
      quad_best_magnitude = pair_magnitude[1];
      quad_best_index     = pair_index[1];
    end else begin
      quad_best_magnitude = pair_magnitude[0];
      quad_best_index     = pair_index[0];
    end
  end

  // Best codeword so far
  logic               have_best_q;
  logic [14:0]        best_magnitude_q;
  logic [4:0]         best_index_q;
  logic               best_negative_q;
  logic               best_fold_q;
  logic [14:0]        best_folded_sum_q;
  logic signed [15:0] best_freq_q;
  logic signed [15:0] best_phase_q;
  logic               take_best;

  assign take_best = state_q == READOUT && (!have_best_q || quad_best_magnitude > best_magnitude_q);

  always_ff @(posedge clk) begin
    if (!rst_n || pls_start) begin
      have_best_q <= 1'b0;
    end else if (take_best) begin
      have_best_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_best) begin
      best_magnitude_q  <= quad_best_magnitude;
      best_index_q      <= {quad_q, quad_best_index};
      best_negative_q   <= hadamard_q[{3'd0, quad_best_index}][14];
      best_fold_q       <= fold_minus_q;
      best_folded_sum_q <= folded_sum_q;
      best_freq_q       <= refined_freq_q;
      best_phase_q      <= refined_phase_q;
    end
  end

  // Frequency refinement from the drift angle
  logic signed [22:0] drift_scaled;
  logic signed [10:0] delta;
  logic signed [15:0] delta_times_25;

  assign drift_scaled   = 23'(drift_angle_q) * 23'sd91;
  assign delta          = 11'(drift_scaled >>> 12);
  assign delta_times_25 = (16'(delta_q) <<< 4) + (16'(delta_q) <<< 3) + 16'(delta_q);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else if (pls_start) begin
      state_q <= READ;
    end else begin
      case (state_q)
        READ: begin
          if (read_last) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (phase_complete) begin
            state_q <= phase_q == SOFT_BITS ? BUTTERFLY : VECTOR;
          end
        end
        VECTOR: state_q <= VECTOR_WAIT;
        VECTOR_WAIT: begin
          if (cordic_out_valid) begin
            state_q <= phase_q == SOF_PHASE ? READ : REFINE;
          end
        end
        REFINE: state_q <= REFINE_APPLY;
        REFINE_APPLY: state_q <= REFINE_SETUP;
        REFINE_SETUP: state_q <= READ;
        BUTTERFLY: begin
          if (quad_q == 3'd7) begin
            state_q <= PERMUTE;
          end
        end
        PERMUTE: state_q <= stage_q == 3'd4 ? READOUT : BUTTERFLY;
        READOUT: begin
          if (quad_q == 3'd7) begin
            state_q <= fold_minus_q && trial_q == LAST_TRIAL ? SETTLE : READ;
          end
        end
        SETTLE: state_q <= COMPARE;
        COMPARE: state_q <= FINISH;
        FINISH: state_q <= IDLE;
        default: state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pls_start) begin
      phase_q        <= SOF_PHASE;
      trial_q        <= 3'd0;
      fold_minus_q   <= 1'b0;
      trial_freq_q   <= pls_freq_in - FIRST_TRIAL;
      freq_q         <= pls_freq_in - FIRST_TRIAL;
      phase_offset_q <= 16'sd0;
      freq_sum_q     <= 16'd0;
      read_count_q   <= 7'd0;
      out_count_q    <= 7'd0;
      stage_q        <= 3'd0;
      quad_q         <= 3'd0;
    end else begin
      if (state_q == READ) begin
        read_count_q <= read_last ? 7'd0 : read_count_q + 7'd1;
        freq_sum_q   <= freq_sum_q + freq_q;
      end
      if (rotated_valid) begin
        out_count_q <= phase_complete ? 7'd0 : out_count_q + 7'd1;
      end
      case (state_q)
        VECTOR_WAIT: begin
          if (cordic_out_valid && phase_q == SOF_PHASE) begin
            sof_phase_q    <= cordic_out_angle;
            phase_q        <= DRIFT;
            phase_offset_q <= cordic_out_angle;
            freq_sum_q     <= freq_times_26;
          end
          if (cordic_out_valid) begin
            drift_angle_q <= cordic_out_angle;
          end
        end
        REFINE: begin
          delta_q <= delta;
        end
        REFINE_APPLY: begin
          refined_freq_q  <= trial_freq_q + 16'(delta_q);
          refined_phase_q <= sof_phase_q - (delta_times_25 >>> 1);
          freq_q          <= trial_freq_q + 16'(delta_q);
          phase_offset_q  <= sof_phase_q - (delta_times_25 >>> 1);
          phase_q         <= SOFT_BITS;
        end
        REFINE_SETUP: begin
          freq_sum_q <= freq_times_26;
        end
        BUTTERFLY: begin
          quad_q <= quad_q + 3'd1;
        end
        PERMUTE: begin
          stage_q <= stage_q == 3'd4 ? 3'd0 : stage_q + 3'd1;
        end
        READOUT: begin
          quad_q <= quad_q + 3'd1;
          if (quad_q == 3'd7) begin
            if (!fold_minus_q) begin
              fold_minus_q <= 1'b1;
              freq_sum_q   <= (16'(refined_freq_q) <<< 4) + (16'(refined_freq_q) <<< 3) + (16'(refined_freq_q) <<< 1);
            end else begin
              fold_minus_q   <= 1'b0;
              trial_q        <= trial_q + 3'd1;
              phase_q        <= SOF_PHASE;
              trial_freq_q   <= trial_freq_q + TRIAL_SPACING;
              freq_q         <= trial_freq_q + TRIAL_SPACING;
              phase_offset_q <= 16'sd0;
              freq_sum_q     <= 16'd0;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // Results
  logic [7:0]  thresh_q;
  logic [18:0] threshold_low_q;
  logic [18:0] threshold_high_q;
  logic [22:0] threshold_scaled_q;

  always_ff @(posedge clk) begin
    if (pls_start) begin
      thresh_q <= pls_thresh;
    end
    threshold_low_q    <= 19'(thresh_q[3:0]) * 19'(best_folded_sum_q);
    threshold_high_q   <= 19'(thresh_q[7:4]) * 19'(best_folded_sum_q);
    threshold_scaled_q <= 23'(threshold_low_q) + (23'(threshold_high_q) << 4);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pls_done <= 1'b0;
    end else begin
      pls_done <= state_q == FINISH && !pls_start;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == FINISH) begin
      pls_ok     <= {best_magnitude_q, 8'd0} >= threshold_scaled_q;
      pls_modcod <= {best_index_q[0], best_index_q[1], best_index_q[2], best_index_q[3], best_index_q[4]};
      pls_type   <= {best_negative_q, best_fold_q};
      pls_freq   <= best_freq_q;
      pls_phase  <= 12'((best_phase_q + 16'sd8) >>> 4);
      pls_metric <= best_magnitude_q > 15'd4095 ? 12'hFFF : best_magnitude_q[11:0];
    end
  end

endmodule
