// Shift through every scan chain of the acq netlist
`timescale 1ns / 1ps

module acq_scan_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 5.0;

  logic         clk = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         cfg_awready;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic [127:0] res_data;
  logic         res_valid;

  // Shift mode: one clock on all three clock ports, resets inactive
  acq dut (
    .clk_core    (clk),
    .clk_cfg     (clk),
    .clk_cap     (clk),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .rst_cap_n   (1'b1),
    .cap_data    (32'h0),
    .cap_valid   (1'b0),
    .cfg_awaddr  (12'h0),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (32'h0),
    .cfg_wstrb   (4'h0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b0),
    .cfg_araddr  (12'h0),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b0),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // pattern[c][k] enters at edge k, observed[c][k] follows it
  bit   pattern [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES + 1];

  // The scan flop has QN only, so a chain of odd length inverts
  function automatic logic expected_out(int chain, int length, int step);
    if (step < length) return 1'bx;
    return pattern[chain][step - length + 1] ^ length[0];
  endfunction

  function automatic int matching_length(int chain);
    for (int length = 1; length <= CYCLES - 64; length++) begin
      bit match = 1;
      for (int step = length; step <= CYCLES && match; step++) begin
        if (observed[chain][step] !== expected_out(chain, length, step)) match = 0;
      end
      if (match) return length;
    end
    return -1;
  endfunction

  initial begin
    int unsigned seed;
    int first_known [CHAINS];
    int mismatches [CHAINS];
    int compared [CHAINS];

    // xorshift32, a seed for each chain
    for (int c = 0; c < CHAINS; c++) begin
      seed = 32'h5ca1_ab1e + c * 32'h9e37_79b9;
      pattern[c][0] = 0;
      for (int k = 1; k <= CYCLES; k++) begin
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        pattern[c][k] = seed[16];
      end
    end

    // scan_in on falling edges
    for (int k = 1; k <= CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      #(PERIOD_NS / 2.0);
      clk = 1;
      #(PERIOD_NS / 2.0 - 0.1);
      for (int c = 0; c < CHAINS; c++) observed[c][k] = scan_out[c];
      #(0.1);
      clk = 0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      mismatches[c] = 0;
      compared[c] = 0;
      for (int k = 1; k <= CYCLES; k++) begin
        if (first_known[c] < 0 && !$isunknown(observed[c][k])) first_known[c] = k;
        if (k >= LENGTH[c]) begin
          compared[c]++;
          if (observed[c][k] !== expected_out(c, LENGTH[c], k)) mismatches[c]++;
        end
      end
      $display("scan-sim: chain %0d length %0d first_known %0d compared %0d mismatches %0d found %0d",
               c, LENGTH[c], first_known[c], compared[c], mismatches[c],
               mismatches[c] == 0 ? LENGTH[c] : matching_length(c));
    end
    $display("scan-sim: shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
