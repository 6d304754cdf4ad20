// Capture group: ingress, two-clock FIFO and frame buffer
module acq_capture (
  input  logic        clk_cap,
  input  logic        rst_cap_n,
  input  logic [31:0] cap_data,
  input  logic        cap_valid,

  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cap_arm,
  input  logic        cap_stop,
  output logic        cap_done,
  output logic        cap_ok,
  output logic [31:0] cap_window_start,
  output logic        cap_in_reset,

  input  logic        pass_start,
  output logic        fb_valid,
  output logic [63:0] fb_data,
  input  logic        fb_ready,
  output logic        fb_last
);

  logic             cap_rst_n;
  logic             capture_enable;
  logic             fifo_wen;
  logic [5:0]       fifo_waddr;
  logic [63:0]      fifo_wdata;
  logic             fifo_ren;
  logic [5:0]       fifo_raddr;
  logic [63:0]      fifo_rdata;
  logic [6:0]       wptr_gray;
  logic             cap_group_active;
  logic             enable_ack;
  logic             first_flag;
  logic [30:0]      ctime_first;
  logic             word_valid;
  logic             group_active;
  logic             fifo_quiet;
  logic             ack_seen;
  logic             first_seen;
  logic [2:0][3:0]  ram_ce;
  logic [2:0]       ram_we;
  logic [2:0][7:0]  ram_addr;
  logic [2:0][63:0] ram_wdata;
  logic [11:0][63:0] ram_rdata;

  // No clock gates in this group
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Capture domain reset
  acq_reset_sync u_cap_reset_sync (
    .clk      (clk_cap),
    .rst_in_n (rst_cap_n),
    .rst_n    (cap_rst_n)
  );

  acq_cap_ingress u_ingress (
    .clk_cap        (clk_cap),
    .cap_rst_n      (cap_rst_n),
    .core_rst_n     (rst_n),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .capture_enable (capture_enable),
    .fifo_wen       (fifo_wen),
    .fifo_waddr     (fifo_waddr),
    .fifo_wdata     (fifo_wdata),
    .wptr_gray      (wptr_gray),
    .group_active   (cap_group_active),
    .enable_ack     (enable_ack),
    .first_flag     (first_flag),
    .ctime_first    (ctime_first)
  );

  acq_ram_fifo u_fifo_ram (
    .wclk  (clk_cap),
    .wen   (fifo_wen),
    .waddr (fifo_waddr),
    .wdata (fifo_wdata),
    .rclk  (clk_core),
    .ren   (fifo_ren),
    .raddr (fifo_raddr),
    .rdata (fifo_rdata)
  );

  acq_cap_fifo u_fifo (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .wptr_gray        (wptr_gray),
    .cap_rst_n        (cap_rst_n),
    .cap_group_active (cap_group_active),
    .enable_ack       (enable_ack),
    .first_flag       (first_flag),
    .fifo_ren         (fifo_ren),
    .fifo_raddr       (fifo_raddr),
    .word_valid       (word_valid),
    .group_active     (group_active),
    .fifo_quiet       (fifo_quiet),
    .ack_seen         (ack_seen),
    .first_seen       (first_seen),
    .cap_in_reset     (cap_in_reset)
  );

  acq_fb u_fb (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .cap_arm          (cap_arm),
    .cap_stop         (cap_stop),
    .cap_done         (cap_done),
    .cap_ok           (cap_ok),
    .cap_window_start (cap_window_start),
    .capture_enable   (capture_enable),
    .cap_in_reset     (cap_in_reset),
    .group_active     (group_active),
    .fifo_quiet       (fifo_quiet),
    .ack_seen         (ack_seen),
    .first_seen       (first_seen),
    .ctime_first    (ctime_first),
    .word_valid       (word_valid),
    .word_data        (fifo_rdata),
    .pass_start       (pass_start),
    .fb_valid         (fb_valid),
    .fb_data          (fb_data),
    .fb_ready         (fb_ready),
    .fb_last          (fb_last),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (ram_rdata)
  );

  // Banks 0-3 stand in column A, 4-7 in B and 8-11 in C
  for (genvar b = 0; b < 12; b++) begin : gen_bank
    acq_ram_fb u_ram (
      .clk   (clk_core),
      .ce    (ram_ce[b / 4][b % 4]),
      .we    (ram_we[b / 4]),
      .addr  (ram_addr[b / 4]),
      .wdata (ram_wdata[b / 4]),
      .rdata (ram_rdata[b])
    );
  end

endmodule
