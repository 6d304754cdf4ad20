// APSK slicer, phase detector and proportional-plus-integral phase loop.
//
// The symbol is folded into the first quadrant, by its known quadrant or by
// its signs, and then into the first octant, where the error against every
// possible phase state is formed at once. The ring from the equalizer and
// the comparisons against the state boundaries pick one. The phase and
// frequency registers run on the free clock and move once per step, so
// the error of a symbol reaches the phase of the symbol ten steps later.
module acq_phase_loop (
  input  logic               clk,
  input  logic               pipeline_clk,
  input  logic               load,
  input  logic        [11:0] phase_in,
  input  logic        [15:0] freq_in,
  input  logic        [3:0]  kp,
  input  logic        [4:0]  integral_shift,
  input  logic        [1:0]  family,
  input  logic signed [13:0] z_re,
  input  logic signed [13:0] z_im,
  input  logic               z_known,
  input  logic        [1:0]  z_quadrant,
  input  logic        [1:0]  z_ring,
  input  logic               step,
  input  logic               enter,
  input  logic               error_valid,
  input  logic               header_add,
  output logic        [23:0] phase,
  output logic        [23:0] freq,
  output logic signed [13:0] u_re,
  output logic signed [13:0] u_im,
  output logic signed [13:0] zu_re,
  output logic signed [13:0] zu_im,
  output logic signed [20:0] header_re,
  output logic signed [20:0] header_im
);

  logic        [1:0]  quadrant;
  logic signed [13:0] fold_re;
  logic signed [13:0] fold_im;
  logic               known_u_q;
  logic        [1:0]  ring_u_q;

  logic               flip;
  logic signed [13:0] v_re_q;
  logic signed [13:0] v_im_q;
  logic               flip_v_q;
  logic               known_v_q;
  logic        [1:0]  ring_v_q;

  logic signed [24:0] e15_sum;
  logic signed [24:0] e22_sum;
  logic signed [24:0] e45_sum;
  logic signed [24:0] v_im_scaled;
  logic signed [15:0] e0_q;
  logic signed [15:0] e15_q;
  logic signed [15:0] e22_q;
  logic signed [15:0] e45_q;
  logic               b11_q;
  logic               b22_q;
  logic               b30_q;
  logic               b34_q;
  logic               flip_c_q;
  logic               known_c_q;
  logic        [1:0]  ring_c_q;

  logic signed [15:0] chosen;
  logic signed [15:0] error_q;

  logic signed [28:0] error_scaled;
  logic        [23:0] prop_full;
  logic        [23:0] integral_full;
  logic        [23:0] prop_q;
  logic        [23:0] integral_q;

  // Quadrant fold
  always_comb begin
    if (z_known) begin
      quadrant = z_quadrant;
    end else if (z_re > 14'sd0 && z_im >= 14'sd0) begin
      quadrant = 2'd0;
    end else if (z_re <= 14'sd0 && z_im > 14'sd0) begin
      quadrant = 2'd1;
    end else if (z_re < 14'sd0 && z_im <= 14'sd0) begin
      quadrant = 2'd2;
    end else if (z_re >= 14'sd0 && z_im < 14'sd0) begin
      quadrant = 2'd3;
    end else begin
      quadrant = 2'd0;
    end
  end

  always_comb begin
    case (quadrant)
      2'd0: begin
        fold_re = z_re;
        fold_im = z_im;
      end
      2'd1: begin
        fold_re = z_im;
        fold_im = -z_re;
      end
      2'd2: begin
        fold_re = -z_re;
        fold_im = -z_im;
      end
      default: begin
        fold_re = -z_im;
        fold_im = z_re;
      end
    endcase
  end

  always_ff @(posedge pipeline_clk) begin
    u_re      <= fold_re;
    u_im      <= fold_im;
    zu_re     <= z_re;
    zu_im     <= z_im;
    known_u_q <= z_known;
    ring_u_q  <= z_ring;
  end

  // Octant fold
  assign flip = u_im > u_re;

  always_ff @(posedge pipeline_clk) begin
    v_re_q    <= flip ? u_im : u_re;
    v_im_q    <= flip ? u_re : u_im;
    flip_v_q  <= flip;
    known_v_q <= known_u_q;
    ring_v_q  <= ring_u_q;
  end

  // Candidate errors and state boundaries
  assign e15_sum  = 25'sd989 * 25'(v_im_q) - 25'sd265 * 25'(v_re_q) + 25'sd512;
  assign e22_sum  = 25'sd946 * 25'(v_im_q) - 25'sd392 * 25'(v_re_q) + 25'sd512;
  assign e45_sum  = 25'sd724 * (25'(v_im_q) - 25'(v_re_q)) + 25'sd512;
  assign v_im_scaled = 25'(v_im_q) <<< 10;

  always_ff @(posedge pipeline_clk) begin
    e0_q      <= 16'(v_im_q);
    e15_q     <= 16'(e15_sum >>> 10);
    e22_q     <= 16'(e22_sum >>> 10);
    e45_q     <= 16'(e45_sum >>> 10);
    b11_q     <= v_im_scaled >= 25'sd204 * 25'(v_re_q);
    b22_q     <= v_im_scaled >= 25'sd424 * 25'(v_re_q);
    b30_q     <= v_im_scaled >= 25'sd591 * 25'(v_re_q);
    b34_q     <= v_im_scaled >= 25'sd684 * 25'(v_re_q);
    flip_c_q  <= flip_v_q;
    known_c_q <= known_v_q;
    ring_c_q  <= ring_v_q;
  end

  // Slicer decision
  always_comb begin
    if (known_c_q || family == 2'd0 || (family[1] && ring_c_q == 2'd0)) begin
      chosen = e45_q;
    end else if (family == 2'd1) begin
      chosen = b22_q ? e45_q : e0_q;
    end else if (ring_c_q == 2'd1) begin
      chosen = b30_q ? e45_q : e15_q;
    end else if (b34_q) begin
      chosen = e45_q;
    end else begin
      chosen = b11_q ? e22_q : e0_q;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    error_q <= flip_c_q ? -chosen : chosen;
  end

  // Loop filter
  assign error_scaled  = 29'(error_q) <<< 13;
  assign prop_full     = 24'(error_scaled >>> kp);
  assign integral_full = 24'(error_scaled >>> integral_shift);

  // Symbols outside the frame leave zero here, to keep the accumulators short
  always_ff @(posedge pipeline_clk) begin
    prop_q     <= error_valid ? prop_full : 24'd0;
    integral_q <= error_valid ? integral_full : 24'd0;
  end

  // Phase and frequency accumulators
  always_ff @(posedge clk) begin
    if (load) begin
      phase <= {phase_in, 12'd0};
      freq  <= {freq_in, 8'd0};
    end else if (step) begin
      phase <= phase + (enter ? freq : 24'd0) + prop_q;
      freq  <= freq + integral_q;
    end
  end

  // Mean phase error on the header
  always_ff @(posedge clk) begin
    if (load) begin
      header_re <= '0;
      header_im <= '0;
    end else if (header_add) begin
      header_re <= header_re + 21'(u_re);
      header_im <= header_im + 21'(u_im);
    end
  end

endmodule
