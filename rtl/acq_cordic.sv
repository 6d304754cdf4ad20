// Pipelined CORDIC, rotation or vectoring per item, 14 iterations.
// One item enters per cycle and leaves 15 cycles later. Rotation turns
// (x, y) by the angle, vectoring returns the angle of (x, y) in turns.
module acq_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_vector,
  input  logic signed [13:0] in_x,
  input  logic signed [13:0] in_y,
  input  logic        [15:0] in_angle,
  output logic               out_valid,
  output logic signed [17:0] out_x,
  output logic signed [17:0] out_y,
  output logic        [15:0] out_angle
);

  localparam int STAGES = 14;

  function automatic logic signed [16:0] arctan_step(input int i);
    case (i)
      0:       arctan_step = 17'sd8192;
      1:       arctan_step = 17'sd4836;
      2:       arctan_step = 17'sd2555;
      3:       arctan_step = 17'sd1297;
      4:       arctan_step = 17'sd651;
      5:       arctan_step = 17'sd326;
      6:       arctan_step = 17'sd163;
      7:       arctan_step = 17'sd81;
      8:       arctan_step = 17'sd41;
      9:       arctan_step = 17'sd20;
      10:      arctan_step = 17'sd10;
      11:      arctan_step = 17'sd5;
      12:      arctan_step = 17'sd3;
      default: arctan_step = 17'sd1;
    endcase
  endfunction

  logic               valid_q  [0:STAGES];
  logic               vector_q [0:STAGES];
  logic signed [17:0] x_q      [0:STAGES];
  logic signed [17:0] y_q      [0:STAGES];
  logic signed [16:0] z_q      [0:STAGES];

  // Pre-rotation into the right half plane
  logic signed [17:0] x_scaled;
  logic signed [17:0] y_scaled;
  logic               flip;

  assign x_scaled = {{2{in_x[13]}}, in_x, 2'b00};
  assign y_scaled = {{2{in_y[13]}}, in_y, 2'b00};
  assign flip     = in_vector ? in_x[13] : (in_angle[15] ^ in_angle[14]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    vector_q[0] <= in_vector;
    x_q[0]      <= flip ? -x_scaled : x_scaled;
    y_q[0]      <= flip ? -y_scaled : y_scaled;
    if (in_vector) begin
      z_q[0] <= flip ? -17'sd32768 : 17'sd0;
    end else begin
      z_q[0] <= {{2{in_angle[15] ^ flip}}, in_angle[14:0]};
    end
  end

  // Iterations
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic counterclockwise;

    assign counterclockwise = vector_q[i] ? y_q[i][17] : ~z_q[i][16];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i+1] <= 1'b0;
      end else begin
        valid_q[i+1] <= valid_q[i];
      end
    end

    always_ff @(posedge clk) begin
      vector_q[i+1] <= vector_q[i];
      if (counterclockwise) begin
        x_q[i+1] <= x_q[i] - (y_q[i] >>> i);
        y_q[i+1] <= y_q[i] + (x_q[i] >>> i);
        z_q[i+1] <= z_q[i] - arctan_step(i);
      end else begin
        x_q[i+1] <= x_q[i] + (y_q[i] >>> i);
        y_q[i+1] <= y_q[i] - (x_q[i] >>> i);
        z_q[i+1] <= z_q[i] + arctan_step(i);
      end
    end
  end

  assign out_valid = valid_q[STAGES];
  assign out_x     = x_q[STAGES];
  assign out_y     = y_q[STAGES];
  assign out_angle = z_q[STAGES][15:0];

endmodule
