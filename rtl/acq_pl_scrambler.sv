// Physical-layer scrambling sequence, one quadrant per step
module acq_pl_scrambler (
  input  logic        clk,
  input  logic        load,
  input  logic [17:0] x_init,
  input  logic        step,
  output logic [1:0]  quadrant
);

  logic [17:0] x_q;
  logic [17:0] y_q;

  always_ff @(posedge clk) begin
    if (load) begin
      x_q <= x_init;
      y_q <= '1;
    end else if (step) begin
      x_q <= {x_q[0] ^ x_q[7], x_q[17:1]};
      y_q <= {y_q[0] ^ y_q[5] ^ y_q[7] ^ y_q[10], y_q[17:1]};
    end
  end

  // Bit 1 is the same Gold sequence 131,072 steps ahead
  assign quadrant[0] = x_q[0] ^ y_q[0];
  assign quadrant[1] = x_q[4] ^ x_q[6] ^ x_q[15] ^ (^y_q[15:8]) ^ y_q[6] ^ y_q[5];

endmodule
