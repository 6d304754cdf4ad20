// Four-state reset check of acq
`timescale 1ns / 1ps

package acq_reset_xcheck_pkg;
  bit core_in_reset;
  int gates;
  int gate_cycles;
  int gate_closed;
endpackage

// Gate probe, bound into every acq_icg. The window is a reset of the core
// alone, so only the gates on clk_core are judged, known by the time
// between two edges of their clock. Gates on clk_cfg and clk_cap open in
// their own domain's reset, which the core reset does not reach.
module acq_reset_xcheck_gate (
  input logic clk,
  input logic gclk
);

  localparam real CORE_PERIOD_NS = 0.941176;

  realtime last_edge = -1.0;
  bit      on_core = 1'b0;

  initial acq_reset_xcheck_pkg::gates++;

  always @(posedge clk) begin
    if (last_edge >= 0.0) on_core = ($realtime - last_edge - CORE_PERIOD_NS) ** 2 < 0.0025;
    last_edge = $realtime;
    if (acq_reset_xcheck_pkg::core_in_reset && on_core) begin
      #(0.1);
      acq_reset_xcheck_pkg::gate_cycles++;
      if (gclk !== 1'b1) acq_reset_xcheck_pkg::gate_closed++;
    end
  end

endmodule

bind acq_icg acq_reset_xcheck_gate u_reset_xcheck_gate (.clk(clk), .gclk(gclk));

module acq_reset_xcheck_tb;

  import acq_reset_xcheck_pkg::*;

  localparam real CORE_PERIOD_NS = 0.941176;
  localparam real CAP_PERIOD_NS = 1.388889;
  localparam real CAP_OFFSET_NS = 0.3791;
  localparam real DRIVE_NS = 0.2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_START = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CHANNEL = 12'h00C;
  localparam logic [11:0] ADDR_RATE_EN = 12'h010;

  localparam logic [31:0] ID_VALUE = 32'h4143_5131;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int STATUS_BAD_CONFIG = 4;
  localparam logic [3:0] CHANNEL = 4'd5;

  localparam int AXI_TIMEOUT_CYCLES = 64;
  localparam int RECORD_TIMEOUT_CYCLES = 400;

  logic         clk_core = 0;
  logic         clk_cfg = 0;
  logic         clk_cap = 0;
  logic         rst_core_n = 1;
  logic         rst_cfg_n = 1;
  logic         rst_cap_n = 1;

  logic [31:0]  cap_data = '0;
  logic         cap_valid = 0;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_ready = 1;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  acq dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .clk_cap     (clk_cap),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rst_cap_n   (rst_cap_n),
    .cap_data    (cap_data),
    .cap_valid   (cap_valid),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, clk_cfg edge-aligned
  longint core_cycle = 0;

  initial begin
    automatic longint half = 0;
    forever begin
      half++;
      #(half * CORE_PERIOD_NS / 2.0 - $realtime);
      if (half % 2 == 1) begin
        core_cycle++;
        clk_core = 1;
        clk_cfg = (core_cycle % 2 == 1);
      end else begin
        clk_core = 0;
      end
    end
  end

  initial begin
    automatic longint half = 0;
    #(CAP_OFFSET_NS);
    forever begin
      half++;
      #(CAP_OFFSET_NS + half * CAP_PERIOD_NS / 2.0 - $realtime);
      clk_cap = ~clk_cap;
    end
  end

  // Rising edges of each clock since its reset input fell
  int core_edges = -1;
  int cfg_edges = -1;
  int cap_edges = -1;

  always @(posedge clk_core) if (core_edges >= 0) core_edges <= core_edges + 1;
  always @(posedge clk_cfg) if (cfg_edges >= 0) cfg_edges <= cfg_edges + 1;
  always @(posedge clk_cap) if (cap_edges >= 0) cap_edges <= cap_edges + 1;

  // Resets, 10 cycles each
  initial begin
    #(3.37 * CORE_PERIOD_NS);
    rst_core_n = 0;
    core_edges = 0;
    #(10.0 * CORE_PERIOD_NS);
    rst_core_n = 1;
  end

  initial begin
    #(3.61 * 2.0 * CORE_PERIOD_NS);
    rst_cfg_n = 0;
    cfg_edges = 0;
    #(10.0 * 2.0 * CORE_PERIOD_NS);
    rst_cfg_n = 1;
  end

  initial begin
    #(CAP_OFFSET_NS + 2.83 * CAP_PERIOD_NS);
    rst_cap_n = 0;
    cap_edges = 0;
    #(10.0 * CAP_PERIOD_NS);
    rst_cap_n = 1;
  end

  // Unknown outputs. Judging starts at the third edge after the reset input
  // fell, the first after the synchronizer's output fell; at an edge the
  // count still holds the edges before it.
  int unknown_awready = 0;
  int unknown_wready = 0;
  int unknown_arready = 0;
  int unknown_bvalid = 0;
  int unknown_rvalid = 0;
  int unknown_bresp = 0;
  int unknown_rresp = 0;
  int unknown_res_valid = 0;
  int unknown_scan_out = 0;
  int judged_cfg = 0;
  int judged_core = 0;

  function automatic bit unknown(input logic [127:0] value);
    return $isunknown(value);
  endfunction

  always @(posedge clk_cfg) begin
    if (cfg_edges >= 2) begin
      judged_cfg++;
      if (unknown(cfg_awready)) unknown_awready++;
      if (unknown(cfg_wready)) unknown_wready++;
      if (unknown(cfg_arready)) unknown_arready++;
      if (unknown(cfg_bvalid)) unknown_bvalid++;
      if (unknown(cfg_rvalid)) unknown_rvalid++;
      if (cfg_bvalid !== 1'b0 && unknown(cfg_bresp)) unknown_bresp++;
      if (cfg_rvalid !== 1'b0 && unknown(cfg_rresp)) unknown_rresp++;
    end
  end

  always @(posedge clk_core) begin
    if (core_edges >= 2) begin
      judged_core++;
      if (unknown(res_valid)) unknown_res_valid++;
      if (unknown(scan_out)) unknown_scan_out++;
    end
  end

  // Gate window
  always_comb core_in_reset = core_edges >= 3 && rst_core_n == 0;

  // AXI4-Lite master
  int misses = 0;

  task automatic cfg_step();
    @(posedge clk_cfg);
    #(DRIVE_NS);
  endtask

  task automatic miss(input string what);
    misses++;
    $display("xcheck: MISS %s at %0.3f ns", what, $realtime);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    bit aw_taken;
    bit w_taken;
    int cycles;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    cycles = 0;
    while (cfg_awvalid || cfg_wvalid) begin
      aw_taken = cfg_awvalid && cfg_awready === 1'b1;
      w_taken = cfg_wvalid && cfg_wready === 1'b1;
      cfg_step();
      if (aw_taken) cfg_awvalid = 0;
      if (w_taken) cfg_wvalid = 0;
      if (++cycles > AXI_TIMEOUT_CYCLES) $fatal(1, "xcheck: write of 0x%03h not accepted", address);
    end
    while (cfg_bvalid !== 1'b1) begin
      cfg_step();
      if (++cycles > AXI_TIMEOUT_CYCLES) $fatal(1, "xcheck: no response to the write of 0x%03h", address);
    end
    response = cfg_bresp;
    cfg_step();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int cycles;
    cfg_araddr = address;
    cfg_arvalid = 1;
    cycles = 0;
    while (cfg_arvalid) begin
      if (cfg_arready === 1'b1) begin
        cfg_step();
        cfg_arvalid = 0;
      end else begin
        cfg_step();
      end
      if (++cycles > AXI_TIMEOUT_CYCLES) $fatal(1, "xcheck: read of 0x%03h not accepted", address);
    end
    while (cfg_rvalid !== 1'b1) begin
      cfg_step();
      if (++cycles > AXI_TIMEOUT_CYCLES) $fatal(1, "xcheck: no response to the read of 0x%03h", address);
    end
    data = cfg_rdata;
    response = cfg_rresp;
    cfg_step();
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    $display("xcheck: write 0x%03h = 0x%08h, response %b", address, data, response);
    if (response !== OKAY) miss($sformatf("response %b to the write of 0x%03h", response, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    $display("xcheck: read 0x%03h = 0x%08h, response %b", address, data, response);
    if (response !== OKAY) miss($sformatf("response %b to the read of 0x%03h", response, address));
    if ($isunknown(data)) miss($sformatf("unknown bits in the read of 0x%03h", address));
    else if ((data & mask) !== (expected & mask)) miss($sformatf("read of 0x%03h", address));
  endtask

  // Record
  logic [127:0] record;
  bit           record_seen = 0;

  always @(posedge clk_core) begin
    if (res_valid === 1'b1 && res_ready && !record_seen) begin
      record = res_data;
      record_seen = 1;
    end
  end

  // Sequence
  initial begin
    int cycles;

    wait (rst_core_n && rst_cfg_n && rst_cap_n && cap_edges > 0);
    repeat (8) cfg_step();

    expect_write(ADDR_CHANNEL, 32'(CHANNEL));
    expect_read(ADDR_CHANNEL, 32'h0000_000F, 32'(CHANNEL));
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_write(ADDR_RATE_EN, 32'h0);
    expect_write(ADDR_START, 32'h1);

    cycles = 0;
    while (!record_seen) begin
      @(posedge clk_core);
      if (++cycles > RECORD_TIMEOUT_CYCLES) $fatal(1, "xcheck: no record within %0d cycles", cycles);
    end
    $display("xcheck: record 0x%032h", record);
    if ($isunknown(record[96:94])) miss("unknown record status");
    else if (record[96:94] != STATUS_BAD_CONFIG) miss($sformatf("record status %0d", record[96:94]));
    if (record[93:90] !== CHANNEL) miss("record channel");
    if ($isunknown(record)) miss("unknown bits in the record");

    expect_read(ADDR_STATUS, 32'h0000_000F, 32'(STATUS_BAD_CONFIG << 1));
    repeat (16) cfg_step();

    report();
    $finish;
  end

  task automatic report();
    int unknown_total;
    unknown_total = unknown_awready + unknown_wready + unknown_arready + unknown_bvalid
                  + unknown_rvalid + unknown_bresp + unknown_rresp + unknown_res_valid
                  + unknown_scan_out;
    $display("xcheck: output       unknown samples");
    $display("xcheck: cfg_awready  %0d of %0d", unknown_awready, judged_cfg);
    $display("xcheck: cfg_wready   %0d of %0d", unknown_wready, judged_cfg);
    $display("xcheck: cfg_arready  %0d of %0d", unknown_arready, judged_cfg);
    $display("xcheck: cfg_bvalid   %0d of %0d", unknown_bvalid, judged_cfg);
    $display("xcheck: cfg_rvalid   %0d of %0d", unknown_rvalid, judged_cfg);
    $display("xcheck: cfg_bresp    %0d", unknown_bresp);
    $display("xcheck: cfg_rresp    %0d", unknown_rresp);
    $display("xcheck: res_valid    %0d of %0d", unknown_res_valid, judged_core);
    $display("xcheck: scan_out     %0d of %0d", unknown_scan_out, judged_core);
    $display("xcheck: clock gates not open in reset: %0d of %0d gate cycles, %0d gates",
             gate_closed, gate_cycles, gates);
    $display("xcheck: unknown output samples %0d, sequence misses %0d", unknown_total, misses);
    if (judged_cfg == 0 || judged_core == 0 || gates == 0 || gate_cycles == 0) begin
      $fatal(1, "xcheck: FAIL, nothing was judged");
    end
    if (unknown_total != 0 || misses != 0 || gate_closed != 0) begin
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS");
  endtask

  initial begin
    #(5000.0);
    $fatal(1, "xcheck: FAIL, time-out at %0.1f ns", $realtime);
  end

endmodule
