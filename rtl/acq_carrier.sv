// Carrier and equalizer passes over one frame.
//
// The first carrier pass only estimates the frequency from the known
// symbols. Later passes run the equalizer, the derotator and the phase loop
// and write the corrected header and pilots to the symbol store. All units
// form one pipeline that moves once per symbol on gated clocks, so every
// result depends on the symbol order alone. After the last symbol the
// pipeline is flushed with empty steps and the angle of the chosen sum is
// found. The first loop pass of an acquisition keeps the loop open and
// measures the frequency from the angle steps between the header halves and
// from the header to the first pilot block, and later passes keep it.
module acq_carrier #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         car_mode,
  input  logic         car_first,
  input  logic         car_warm,
  input  logic [12:0]  car_frame_index,
  input  logic [15:0]  car_freq_in,
  input  logic [11:0]  car_phase_in,
  input  logic [4:0]   car_modcod,
  input  logic [1:0]   car_type,
  input  logic [17:0]  car_scramble_init,
  input  logic [3:0]   car_kp,
  input  logic [3:0]   car_ki,
  input  logic [3:0]   car_mu,
  input  logic [15:0]  car_mean_mag,
  input  logic [191:0] car_taps_in,
  input  logic         sym_valid,
  input  logic [11:0]  sym_i,
  input  logic [11:0]  sym_q,
  input  logic [12:0]  sym_index,
  input  logic [13:0]  sym_pos,
  input  logic         sym_last,
  output logic         eqs_we,
  output logic [7:0]   eqs_addr,
  output logic [31:0]  eqs_data,
  output logic         car_done,
  output logic [15:0]  car_freq_out,
  output logic [11:0]  car_phase_out,
  output logic [191:0] car_taps_out
);

  localparam int CENTRE         = (TAPS - 1) / 2;
  localparam int TAG_DEPTH      = CENTRE + 13;
  localparam int FLUSH_LOOP     = 15;
  localparam int FLUSH_ESTIMATE = 4;
  localparam int SOLVE_LAST     = 6;

  localparam logic [2:0] S_IDLE  = 3'd0;
  localparam logic [2:0] S_RUN   = 3'd1;
  localparam logic [2:0] S_FLUSH = 3'd2;
  localparam logic [2:0] S_ANGLE = 3'd3;
  localparam logic [2:0] S_SOLVE = 3'd4;

  logic [2:0]         state_q;
  logic [3:0]         flush_count_q;
  logic               booting_q;
  logic               angle_start_q;
  logic               advance;
  logic               advance_q;
  logic               live;

  logic               in_valid_q;
  logic               in_last_q;
  logic signed [11:0] in_re_q;
  logic signed [11:0] in_im_q;
  logic [12:0]        in_index_q;
  logic signed [11:0] feed_re;
  logic signed [11:0] feed_im;

  logic               mode_q;
  logic               pilots_q;
  logic [1:0]         family;
  logic [1:0]         family_q;
  logic [15:0]        frame_length;
  logic [4:0]         pilot_blocks;
  logic [15:0]        frame_length_q;
  logic [4:0]         pilot_blocks_q;
  logic [12:0]        frame_index_q;
  logic [11:0]        phase_in_q;
  logic [3:0]         kp_q;
  logic [4:0]         integral_shift_q;
  logic [1:0]         ring_count;
  logic [20:0]        threshold_1;
  logic [20:0]        threshold_2;
  logic [20:0]        radius2_0;
  logic [20:0]        radius2_1;
  logic [20:0]        radius2_2;
  logic [20:0]        cold_numerator;
  logic [1:0]         ring_count_q;
  logic [20:0]        threshold_1_q;
  logic [20:0]        threshold_2_q;
  logic [20:0]        radius2_0_q;
  logic [20:0]        radius2_1_q;
  logic [20:0]        radius2_2_q;
  logic [4:0]         level;
  logic [6:0]         shift_sum;
  logic [4:0]         step_shift_q;

  logic signed [13:0] position;
  logic               in_frame;
  logic               in_header;
  logic               in_body;
  logic               in_pilot;
  logic [1:0]         header_quadrant;
  logic [1:0]         scrambler_quadrant;
  logic [1:0]         known_quadrant;
  logic [10:0]        period_q;
  logic [4:0]         block_q;

  logic               tag_frame_q   [TAG_DEPTH];
  logic               tag_header_q  [TAG_DEPTH];
  logic               tag_pilot_q   [TAG_DEPTH];
  logic [1:0]         tag_quadrant_q [TAG_DEPTH];

  logic               step_clk;
  logic               loop_clk;

  logic signed [13:0] y_re;
  logic signed [13:0] y_im;
  logic [1:0]         ring;
  logic [1:0]         ring_z_q;
  logic signed [13:0] z_re;
  logic signed [13:0] z_im;
  logic [23:0]        loop_phase;
  logic signed [13:0] u_re;
  logic signed [13:0] u_im;
  logic signed [13:0] zu_re;
  logic signed [13:0] zu_im;
  logic signed [20:0] header_re;
  logic signed [20:0] header_im;
  logic               angle_done;
  logic [15:0]        angle;
  logic [11:0]        phase_change;

  logic               measured_q;
  logic               measuring_q;
  logic               header_add;
  logic [6:0]         header_count_q;
  logic signed [20:0] header_first_re_q;
  logic signed [20:0] header_first_im_q;
  logic [1:0]         angle_index_q;
  logic signed [20:0] given_re;
  logic signed [20:0] given_im;
  logic [15:0]        angle_first_q;
  logic [15:0]        angle_second_q;
  logic [15:0]        angle_block_q;
  logic [15:0]        angle_header_q;
  logic [2:0]         solve_count_q;
  logic signed [15:0] half_step_q;
  logic signed [15:0] step_q;
  logic signed [28:0] half_step_scaled;
  logic signed [23:0] turn_sum;
  logic signed [7:0]  turns_q;
  logic signed [27:0] coarse_sum;
  logic signed [11:0] coarse_change_q;
  logic signed [23:0] unwrapped_q;
  logic signed [31:0] fine_upper_q;
  logic signed [29:0] fine_lower_q;
  logic signed [39:0] fine_sum;
  logic signed [11:0] change_q;
  logic signed [17:0] lateness;
  logic [15:0]        lateness_q;
  logic [15:0]        measured_delta;
  logic [11:0]        measured_phase_change;

  logic               store_write;
  logic [8:0]         store_address_q;

  logic               pilot_add;
  logic               pilot_last;
  logic [5:0]         pilot_count_q;
  logic signed [19:0] block_re_q;
  logic signed [19:0] block_im_q;
  logic signed [19:0] first_block_re_q;
  logic signed [19:0] first_block_im_q;
  logic               block_seen_q;
  logic [15:0]        freq_in_q;

  // Symbol input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= sym_valid && state_q == S_RUN;
    end
  end

  always_ff @(posedge clk) begin
    in_last_q  <= sym_last;
    in_re_q    <= sym_i;
    in_im_q    <= sym_q;
    in_index_q <= sym_index;
  end

  assign live    = in_valid_q && state_q == S_RUN;
  assign advance = live || state_q == S_FLUSH;
  assign feed_re = live ? in_re_q : 12'sd0;
  assign feed_im = live ? in_im_q : 12'sd0;

  // Pass control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= S_FLUSH;
      flush_count_q <= 4'(FLUSH_LOOP);
      booting_q     <= 1'b1;
      angle_start_q <= 1'b0;
      angle_index_q <= 2'd3;
      mode_q        <= 1'b0;
      measuring_q   <= 1'b0;
      measured_q    <= 1'b0;
      car_done      <= 1'b0;
      advance_q     <= 1'b0;
    end else begin
      angle_start_q <= 1'b0;
      car_done      <= 1'b0;
      advance_q     <= advance;
      if (pass_start) begin
        state_q     <= S_RUN;
        mode_q      <= car_mode;
        measuring_q <= car_mode && !measured_q;
        measured_q  <= !car_first && (measured_q || car_mode);
        booting_q   <= 1'b0;
      end else begin
        case (state_q)
          S_RUN: begin
            if (live && in_last_q) begin
              state_q       <= S_FLUSH;
              flush_count_q <= mode_q ? 4'(FLUSH_LOOP) : 4'(FLUSH_ESTIMATE);
            end
          end
          S_FLUSH: begin
            flush_count_q <= flush_count_q - 4'd1;
            if (flush_count_q == 4'd1) begin
              state_q       <= booting_q ? S_IDLE : S_ANGLE;
              angle_start_q <= !booting_q;
              angle_index_q <= measuring_q ? 2'd0 : 2'd3;
              booting_q     <= 1'b0;
            end
          end
          S_ANGLE: begin
            if (angle_done) begin
              if (angle_index_q != 2'd3) begin
                angle_start_q <= 1'b1;
                angle_index_q <= angle_index_q == 2'd1 && !block_seen_q ? 2'd3 : angle_index_q + 2'd1;
              end else if (measuring_q) begin
                state_q <= S_SOLVE;
              end else begin
                state_q  <= S_IDLE;
                car_done <= 1'b1;
              end
            end
          end
          S_SOLVE: begin
            if (solve_count_q == 3'(SOLVE_LAST)) begin
              state_q  <= S_IDLE;
              car_done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Frame layout by MODCOD family and frame type
  always_comb begin
    if (car_modcod >= 5'd12 && car_modcod <= 5'd17) begin
      family = 2'd1;
    end else if (car_modcod >= 5'd18 && car_modcod <= 5'd23) begin
      family = 2'd2;
    end else if (car_modcod >= 5'd24 && car_modcod <= 5'd28) begin
      family = 2'd3;
    end else begin
      family = 2'd0;
    end
  end

  always_comb begin
    case ({car_type, family})
      4'b00_00: frame_length = 16'd32490;
      4'b00_01: frame_length = 16'd21690;
      4'b00_10: frame_length = 16'd16290;
      4'b00_11: frame_length = 16'd13050;
      4'b01_00: frame_length = 16'd33282;
      4'b01_01: frame_length = 16'd22194;
      4'b01_10: frame_length = 16'd16686;
      4'b01_11: frame_length = 16'd13338;
      4'b10_00: frame_length = 16'd8190;
      4'b10_01: frame_length = 16'd5490;
      4'b10_10: frame_length = 16'd4140;
      4'b10_11: frame_length = 16'd3330;
      4'b11_00: frame_length = 16'd8370;
      4'b11_01: frame_length = 16'd5598;
      4'b11_10: frame_length = 16'd4212;
      default:  frame_length = 16'd3402;
    endcase
  end

  always_comb begin
    case ({car_type, family})
      4'b01_00: pilot_blocks = 5'd22;
      4'b01_01: pilot_blocks = 5'd14;
      4'b01_10: pilot_blocks = 5'd11;
      4'b01_11: pilot_blocks = 5'd8;
      4'b11_00: pilot_blocks = 5'd5;
      4'b11_01: pilot_blocks = 5'd3;
      4'b11_10: pilot_blocks = 5'd2;
      4'b11_11: pilot_blocks = 5'd2;
      default:  pilot_blocks = 5'd0;
    endcase
  end

  // Ring table
  always_comb begin
    ring_count     = 2'd0;
    threshold_1    = 21'd0;
    threshold_2    = 21'd0;
    radius2_0      = 21'd1048576;
    radius2_1      = 21'd0;
    radius2_2      = 21'd0;
    cold_numerator = 21'd1048576;
    case (car_modcod)
      5'd18: begin
        ring_count     = 2'd1;
        radius2_0      = 21'd136323;
        radius2_1      = 21'd1352660;
        threshold_1    = 21'd586954;
        cold_numerator = 21'd987734;
      end
      5'd19: begin
        ring_count     = 2'd1;
        radius2_0      = 21'd165342;
        radius2_1      = 21'd1342987;
        threshold_1    = 21'd612694;
        cold_numerator = 21'd994110;
      end
      5'd20: begin
        ring_count     = 2'd1;
        radius2_0      = 21'd177068;
        radius2_1      = 21'd1339079;
        threshold_1    = 21'd622506;
        cold_numerator = 21'd996442;
      end
      5'd21: begin
        ring_count     = 2'd1;
        radius2_0      = 21'd183398;
        radius2_1      = 21'd1336969;
        threshold_1    = 21'd627678;
        cold_numerator = 21'd997650;
      end
      5'd22: begin
        ring_count     = 2'd1;
        radius2_0      = 21'd197101;
        radius2_1      = 21'd1332401;
        threshold_1    = 21'd638606;
        cold_numerator = 21'd1000154;
      end
      5'd23: begin
        ring_count     = 2'd1;
        radius2_0      = 21'd201507;
        radius2_1      = 21'd1330932;
        threshold_1    = 21'd642046;
        cold_numerator = 21'd1000928;
      end
      5'd24: begin
        ring_count     = 2'd2;
        radius2_0      = 21'd61550;
        radius2_1      = 21'd496441;
        radius2_2      = 21'd1709434;
        threshold_1    = 21'd226899;
        threshold_2    = 21'd1012075;
        cold_numerator = 21'd971733;
      end
      5'd25: begin
        ring_count     = 2'd2;
        radius2_0      = 21'd71052;
        radius2_1      = 21'd525672;
        radius2_2      = 21'd1685135;
        threshold_1    = 21'd245812;
        threshold_2    = 21'd1023294;
        cold_numerator = 21'd977173;
      end
      5'd26: begin
        ring_count     = 2'd2;
        radius2_0      = 21'd77653;
        radius2_1      = 21'd541209;
        radius2_2      = 21'd1671832;
        threshold_1    = 21'd257217;
        threshold_2    = 21'd1028868;
        cold_numerator = 21'd980178;
      end
      5'd27: begin
        ring_count     = 2'd2;
        radius2_0      = 21'd87977;
        radius2_1      = 21'd567590;
        radius2_2      = 21'd1649465;
        threshold_1    = 21'd275622;
        threshold_2    = 21'd1038056;
        cold_numerator = 21'd984835;
      end
      5'd28: begin
        ring_count     = 2'd2;
        radius2_0      = 21'd89086;
        radius2_1      = 21'd570233;
        radius2_2      = 21'd1647206;
        threshold_1    = 21'd277524;
        threshold_2    = 21'd1038945;
        cold_numerator = 21'd985296;
      end
      default: begin
      end
    endcase
  end

  // Step shift from the input level, with log2 rounded by the bit below the top one
  always_comb begin
    level = 5'd0;
    for (int b = 1; b < 16; b++) begin
      if (car_mean_mag[b]) begin
        level = 5'(b) + {4'd0, car_mean_mag[b-1]};
      end
    end
  end

  assign shift_sum = {3'd0, car_mu} + {1'b0, level, 1'b0};

  // Pass parameters
  always_ff @(posedge clk) begin
    if (pass_start) begin
      pilots_q         <= car_type[0];
      family_q         <= family;
      frame_length_q   <= frame_length;
      pilot_blocks_q   <= pilot_blocks;
      frame_index_q    <= car_frame_index;
      phase_in_q       <= car_phase_in;
      freq_in_q        <= car_freq_in;
      kp_q             <= car_kp;
      integral_shift_q <= {1'b0, car_kp} + {1'b0, car_ki};
      ring_count_q     <= ring_count;
      threshold_1_q    <= threshold_1;
      threshold_2_q    <= threshold_2;
      radius2_0_q      <= radius2_0;
      radius2_1_q      <= radius2_1;
      radius2_2_q      <= radius2_2;
      if (shift_sum < 7'd10) begin
        step_shift_q <= 5'd0;
      end else if (shift_sum > 7'd41) begin
        step_shift_q <= 5'd31;
      end else begin
        step_shift_q <= 5'(shift_sum - 7'd10);
      end
    end
  end

  // Position in the frame
  assign position  = signed'({1'b0, in_index_q}) - signed'({1'b0, frame_index_q});
  assign in_frame  = !position[13] && {3'd0, position[12:0]} < frame_length_q;
  assign in_header = in_frame && position < 14'sd90;
  assign in_body   = in_frame && !in_header;
  assign in_pilot  = in_body && pilots_q && period_q >= 11'd1440 && block_q < pilot_blocks_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      period_q <= '0;
      block_q  <= '0;
    end else if (live && in_body) begin
      if (period_q == 11'd1475) begin
        period_q <= '0;
        block_q  <= block_q + 5'd1;
      end else begin
        period_q <= period_q + 11'd1;
      end
    end
  end

  acq_pl_header u_header (
    .modcod     (car_modcod),
    .frame_type (car_type),
    .position   (position[6:0]),
    .quadrant   (header_quadrant)
  );

  acq_pl_scrambler u_scrambler (
    .clk      (clk),
    .load     (pass_start),
    .x_init   (car_scramble_init),
    .step     (live && in_body),
    .quadrant (scrambler_quadrant)
  );

  assign known_quadrant = in_header ? header_quadrant : scrambler_quadrant;

  // Pipeline clocks, forced open in reset
  acq_icg u_step_gate (
    .clk         (clk),
    .enable      (advance || pass_start || !rst_n),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  acq_icg u_loop_gate (
    .clk         (clk),
    .enable      ((advance && (mode_q || booting_q)) || !rst_n),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  // Symbol tags, one place per step. A pass start clears them, because a
  // short flush after a frequency pass leaves frame tags deep in the pipe.
  always_ff @(posedge step_clk) begin
    if (!rst_n || pass_start) begin
      for (int j = 0; j < TAG_DEPTH; j++) begin
        tag_frame_q[j] <= 1'b0;
      end
    end else begin
      tag_frame_q[0] <= live && in_frame;
      for (int j = 1; j < TAG_DEPTH; j++) begin
        tag_frame_q[j] <= tag_frame_q[j-1];
      end
    end
  end

  always_ff @(posedge step_clk) begin
    tag_header_q[0]   <= in_header;
    tag_pilot_q[0]    <= in_pilot;
    tag_quadrant_q[0] <= known_quadrant;
    for (int j = 1; j < TAG_DEPTH; j++) begin
      tag_header_q[j]   <= tag_header_q[j-1];
      tag_pilot_q[j]    <= tag_pilot_q[j-1];
      tag_quadrant_q[j] <= tag_quadrant_q[j-1];
    end
  end

  // Frequency estimate and angles
  acq_freq_est u_freq_est (
    .clk             (clk),
    .pipeline_clk    (step_clk),
    .rst_n           (rst_n),
    .clear           (pass_start),
    .step            (advance),
    .active          (!mode_q),
    .x_re            (feed_re),
    .x_im            (feed_im),
    .quadrant        (known_quadrant),
    .header_pair     (live && in_header && position != 14'sd0),
    .pilot_pair      (live && in_pilot && period_q != 11'd1440),
    .block_end       (live && in_pilot && period_q == 11'd1475),
    .use_pilots      (pilots_q),
    .angle_start     (angle_start_q),
    .angle_of_given  (mode_q),
    .given_re        (given_re),
    .given_im        (given_im),
    .angle_done      (angle_done),
    .angle           (angle)
  );

  // Equalizer
  acq_eq #(
    .TAPS (TAPS)
  ) u_eq (
    .clk            (clk),
    .pipeline_clk   (loop_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .step           (advance),
    .x_re           (feed_re),
    .x_im           (feed_im),
    .load_warm      (pass_start && car_first && car_warm),
    .cold_start     (pass_start && car_first && !car_warm),
    .taps_in        (car_taps_in),
    .cold_numerator (cold_numerator),
    .mean_mag       (car_mean_mag),
    .step_shift     (step_shift_q),
    .ring_count     (ring_count_q),
    .threshold_1    (threshold_1_q),
    .threshold_2    (threshold_2_q),
    .radius2_0      (radius2_0_q),
    .radius2_1      (radius2_1_q),
    .radius2_2      (radius2_2_q),
    .known          (tag_header_q[CENTRE+5] || tag_pilot_q[CENTRE+5]),
    .update         (tag_frame_q[CENTRE+11] && mode_q),
    .y_re           (y_re),
    .y_im           (y_im),
    .ring           (ring),
    .taps_out       (car_taps_out)
  );

  // Derotator and phase loop
  acq_derot u_derot (
    .clk   (loop_clk),
    .phase (loop_phase[23:14]),
    .y_re  (y_re),
    .y_im  (y_im),
    .z_re  (z_re),
    .z_im  (z_im)
  );

  always_ff @(posedge loop_clk) begin
    ring_z_q <= ring;
  end

  acq_phase_loop u_phase_loop (
    .clk          (clk),
    .pipeline_clk (loop_clk),
    .load         (pass_start),
    .phase_in     (car_phase_in),
    .freq_in      (car_freq_in),
    .kp           (kp_q),
    .integral_shift (integral_shift_q),
    .family       (family_q),
    .z_re         (z_re),
    .z_im         (z_im),
    .z_known      (tag_header_q[CENTRE+7] || tag_pilot_q[CENTRE+7]),
    .z_quadrant   (tag_quadrant_q[CENTRE+7]),
    .z_ring       (ring_z_q),
    .step         (advance),
    .enter        (tag_frame_q[CENTRE+3] && mode_q),
    .error_valid  (tag_frame_q[CENTRE+11] && mode_q && !measuring_q),
    .header_add   (header_add),
    .phase        (loop_phase),
    .freq         (),
    .u_re         (u_re),
    .u_im         (u_im),
    .zu_re        (zu_re),
    .zu_im        (zu_im),
    .header_re    (header_re),
    .header_im    (header_im)
  );

  // Store writes, header as derotated and pilots with the scrambling removed
  assign store_write = advance_q && mode_q && tag_frame_q[CENTRE+8] && (tag_header_q[CENTRE+8] || tag_pilot_q[CENTRE+8]) && !store_address_q[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eqs_we <= 1'b0;
    end else begin
      eqs_we <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      store_address_q <= '0;
    end else if (store_write) begin
      store_address_q <= store_address_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    eqs_addr <= store_address_q[7:0];
    if (tag_header_q[CENTRE+8]) begin
      eqs_data <= {16'(zu_im), 16'(zu_re)};
    end else begin
      eqs_data <= {16'(u_im), 16'(u_re)};
    end
  end

  // Header halves and the first pilot block, for the measured frequency
  assign header_add = advance_q && tag_frame_q[CENTRE+8] && tag_header_q[CENTRE+8] && mode_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      header_count_q    <= '0;
      header_first_re_q <= '0;
      header_first_im_q <= '0;
    end else if (header_add) begin
      header_count_q <= header_count_q + 7'd1;
      if (header_count_q < 7'd45) begin
        header_first_re_q <= header_first_re_q + 21'(u_re);
        header_first_im_q <= header_first_im_q + 21'(u_im);
      end
    end
  end

  assign pilot_add  = advance_q && mode_q && tag_frame_q[CENTRE+8] && tag_pilot_q[CENTRE+8];
  assign pilot_last = pilot_add && pilot_count_q == 6'd35;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pilot_count_q <= '0;
      block_re_q    <= '0;
      block_im_q    <= '0;
    end else if (pilot_last) begin
      pilot_count_q <= '0;
      block_re_q    <= '0;
      block_im_q    <= '0;
    end else if (pilot_add) begin
      pilot_count_q <= pilot_count_q + 6'd1;
      block_re_q    <= block_re_q + 20'(u_re);
      block_im_q    <= block_im_q + 20'(u_im);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      block_seen_q <= 1'b0;
    end else if (pilot_last) begin
      block_seen_q <= 1'b1;
    end
    if (pilot_last && !block_seen_q) begin
      first_block_re_q <= block_re_q + 20'(u_re);
      first_block_im_q <= block_im_q + 20'(u_im);
    end
  end

  // Sums whose angles the measuring pass needs, the header's last
  always_comb begin
    case (angle_index_q)
      2'd0: begin
        given_re = header_first_re_q;
        given_im = header_first_im_q;
      end
      2'd1: begin
        given_re = header_re - header_first_re_q;
        given_im = header_im - header_first_im_q;
      end
      2'd2: begin
        given_re = 21'(first_block_re_q);
        given_im = 21'(first_block_im_q);
      end
      default: begin
        given_re = header_re;
        given_im = header_im;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state_q == S_ANGLE && angle_done) begin
      case (angle_index_q)
        2'd0:    angle_first_q  <= angle;
        2'd1:    angle_second_q <= angle;
        2'd2:    angle_block_q  <= angle;
        default: angle_header_q <= angle;
      endcase
    end
  end

  // Measured frequency. The half-header step over 45 symbols picks the
  // whole turns of the step over the 1503 symbols from the header's centre
  // to the first block's centre. The constants are 2^16/45, 64*1503/45 and
  // 2^24/1503, the last split as 87*128 + 26 over two stages to keep each
  // stage shallow. Every register below settles within SOLVE_LAST cycles of
  // the last angle and holds until the next pass.
  always_ff @(posedge clk) begin
    if (state_q == S_SOLVE) begin
      solve_count_q <= solve_count_q + 3'd1;
    end else begin
      solve_count_q <= '0;
    end
  end

  assign half_step_scaled = 29'(half_step_q) * 29'sd2138;
  assign turn_sum         = 24'(half_step_scaled >>> 6) - 24'(step_q) + 24'sd32768;
  assign coarse_sum       = 28'(half_step_q) * 28'sd1456 + 28'sd32768;
  assign fine_sum         = (40'(fine_upper_q) <<< 7) + 40'(fine_lower_q);
  assign lateness         = 18'(change_q) * 18'sd89;

  always_ff @(posedge clk) begin
    half_step_q     <= angle_second_q - angle_first_q;
    step_q          <= angle_block_q - angle_header_q;
    turns_q         <= 8'(turn_sum >>> 16);
    coarse_change_q <= 12'(coarse_sum >>> 16);
    unwrapped_q     <= 24'(step_q) + (24'(turns_q) <<< 16);
    fine_upper_q    <= 32'(unwrapped_q) * 32'sd87;
    fine_lower_q    <= 30'(unwrapped_q) * 30'sd26 + 30'sd8388608;
    change_q        <= block_seen_q ? 12'(fine_sum >>> 24) : coarse_change_q;
    lateness_q      <= 16'(lateness >>> 1);
  end

  // The open loop sees the header's mean phase 44.5 symbols after its start
  assign measured_delta        = angle_header_q - 16'h2000 - lateness_q;
  assign measured_phase_change = 12'((measured_delta + 16'd8) >> 4);

  // Results
  assign phase_change = 12'((angle - 16'h2000 + 16'd8) >> 4);

  always_ff @(posedge clk) begin
    if (state_q == S_ANGLE && angle_done && angle_index_q == 2'd3 && !measuring_q) begin
      if (mode_q) begin
        car_freq_out  <= freq_in_q;
        car_phase_out <= phase_in_q + phase_change;
      end else begin
        car_freq_out  <= angle;
        car_phase_out <= phase_in_q;
      end
    end else if (state_q == S_SOLVE && solve_count_q == 3'(SOLVE_LAST)) begin
      car_freq_out  <= freq_in_q + 16'(change_q);
      car_phase_out <= phase_in_q + measured_phase_change;
    end
  end

endmodule
