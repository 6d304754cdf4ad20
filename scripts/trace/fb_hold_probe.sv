// Frame-buffer words that the resampler left waiting, for the port-trace compare
module acq_fb_hold_probe (
  input logic clk_core,
  input logic fb_valid,
  input logic fb_ready
);

  longint held = 0;
  longint waited = 0;
  longint taken = 0;

  always @(posedge clk_core) begin
    if (fb_valid === 1'b1 && fb_ready === 1'b0) held++;
    if (fb_valid === 1'b0 && fb_ready === 1'b1) waited++;
    if (fb_valid === 1'b1 && fb_ready === 1'b1) taken++;
  end

  final begin
    $display("fb hold: %0d cycles with fb_valid and not fb_ready, %0d with fb_ready and not fb_valid, %0d words taken",
             held, waited, taken);
  end

endmodule

bind acq acq_fb_hold_probe u_fb_hold_probe (.*);
