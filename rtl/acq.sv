// Blusher-ACQ blind APSK acquisition engine, top level
module acq #(
  parameter int TAPS = 3
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_cap,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_cap_n,

  // West, channelizer capture bus
  input  logic [31:0]  cap_data,
  input  logic         cap_valid,

  // North, AXI4-Lite slave
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [11:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // East, result record
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // South, scan. scan_mode and scan_in are first used by the inserted chains.
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets, one synchronizer per domain. The register file never looks at
  // the core reset: the core answers its requests even while in reset.
  logic rst_n;
  logic cfg_rst_n;

  acq_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_n    (rst_n)
  );

  acq_reset_sync u_cfg_reset_sync (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .rst_n    (cfg_rst_n)
  );

  // Register file and bridge
  logic [3:0]   cfg_channel;
  logic [7:0]   cfg_rate_enable;
  logic [23:0]  cfg_cap_timeout;
  logic [7:0]   cfg_sof_thresh;
  logic [7:0]   cfg_pls_thresh;
  logic [2:0]   cfg_retries;
  logic [2:0]   cfg_carrier_passes;
  logic [17:0]  cfg_scramble_init;
  logic [12:0]  cfg_min_symbols;
  logic [19:0]  cfg_gains;
  logic [143:0] cfg_rates;
  logic [15:0]  ctx_clear;
  logic         start_request;
  logic         start_go;
  logic         start_ack;
  logic         start_refused;
  logic         mem_request;
  logic [9:0]   mem_address;
  logic         mem_ack;
  logic         mem_error;
  logic [31:0]  mem_data;
  logic         busy;
  logic [15:0]  ctx_valid;
  logic [127:0] last_record;

  acq_cfg_axi u_cfg (
    .clk            (clk_cfg),
    .rst_n          (cfg_rst_n),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_bresp      (cfg_bresp),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .channel        (cfg_channel),
    .rate_enable    (cfg_rate_enable),
    .cap_timeout    (cfg_cap_timeout),
    .sof_thresh     (cfg_sof_thresh),
    .pls_thresh     (cfg_pls_thresh),
    .retries        (cfg_retries),
    .carrier_passes (cfg_carrier_passes),
    .scramble_init  (cfg_scramble_init),
    .min_symbols    (cfg_min_symbols),
    .gains          (cfg_gains),
    .rates          (cfg_rates),
    .ctx_clear      (ctx_clear),
    .start_request  (start_request),
    .start_go       (start_go),
    .start_ack      (start_ack),
    .start_refused  (start_refused),
    .mem_request    (mem_request),
    .mem_address    (mem_address),
    .mem_ack        (mem_ack),
    .mem_error      (mem_error),
    .mem_data       (mem_data)
  );

  // Pass interfaces
  logic         cap_arm;
  logic         cap_stop;
  logic         cap_done;
  logic         cap_ok;
  logic [31:0]  cap_window_start;
  logic         cap_in_reset;
  logic         pass_start;
  logic         fb_valid;
  logic [63:0]  fb_data;
  logic         fb_ready;
  logic         fb_last;
  logic [17:0]  rs_rate;
  logic [3:0]   rs_kp;
  logic [3:0]   rs_ki;
  logic         sym_valid;
  logic [11:0]  sym_i;
  logic [11:0]  sym_q;
  logic [12:0]  sym_index;
  logic [13:0]  sym_pos;
  logic         sym_last;
  logic         rs_done;
  logic [31:0]  rs_metric;
  logic [17:0]  rs_loop_rate;
  logic         rs_warm;
  logic [17:0]  rs_start;
  logic [17:0]  rs_offset;
  logic         sof_en;
  logic [7:0]   sof_thresh;
  logic         hdr_we;
  logic [6:0]   hdr_addr;
  logic [31:0]  hdr_data;
  logic         sof_done;
  logic         sof_found;
  logic [12:0]  sof_index;
  logic [13:0]  sof_pos;
  logic [15:0]  sof_freq;
  logic [15:0]  sof_peak;
  logic [15:0]  sof_mean_mag;
  logic         pls_start;
  logic [15:0]  pls_freq_in;
  logic [7:0]   pls_thresh;
  logic         pls_rd_en;
  logic [6:0]   pls_rd_addr;
  logic [31:0]  pls_rd_data;
  logic         pls_done;
  logic         pls_ok;
  logic [4:0]   pls_modcod;
  logic [1:0]   pls_type;
  logic [15:0]  pls_freq;
  logic [11:0]  pls_phase;
  logic [11:0]  pls_metric;
  logic         car_mode;
  logic         car_first;
  logic         car_warm;
  logic [12:0]  car_frame_index;
  logic [15:0]  car_freq_in;
  logic [11:0]  car_phase_in;
  logic [4:0]   car_modcod;
  logic [1:0]   car_type;
  logic [17:0]  car_scramble_init;
  logic [3:0]   car_kp;
  logic [3:0]   car_ki;
  logic [3:0]   car_mu;
  logic [15:0]  car_mean_mag;
  logic [191:0] car_taps_in;
  logic         eqs_we;
  logic [7:0]   eqs_addr;
  logic [31:0]  eqs_data;
  logic         car_done;
  logic [15:0]  car_freq_out;
  logic [11:0]  car_phase_out;
  logic [191:0] car_taps_out;

  // Store and result ports
  logic         sym_header_phase;
  logic         sym_carrier_phase;
  logic         sym_carrier_bank;
  logic         sym_bridge_read;
  logic         sym_bridge_bank;
  logic [7:0]   sym_bridge_address;
  logic [31:0]  sym_bridge_data;
  logic         ctx_read;
  logic         ctx_write;
  logic [6:0]   ctx_address;
  logic [63:0]  ctx_write_data;
  logic         ctx_bridge_read;
  logic [6:0]   ctx_bridge_address;
  logic [63:0]  ctx_read_data;
  logic         ctx_valid_set;
  logic [3:0]   ctx_valid_channel;
  logic         record_write;
  logic [127:0] record_data;
  logic         record_full;

  acq_seq #(.TAPS(TAPS)) u_seq (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .cfg_channel        (cfg_channel),
    .cfg_rate_enable    (cfg_rate_enable),
    .cfg_cap_timeout    (cfg_cap_timeout),
    .cfg_sof_thresh     (cfg_sof_thresh),
    .cfg_pls_thresh     (cfg_pls_thresh),
    .cfg_retries        (cfg_retries),
    .cfg_carrier_passes (cfg_carrier_passes),
    .cfg_scramble_init  (cfg_scramble_init),
    .cfg_min_symbols    (cfg_min_symbols),
    .cfg_gains          (cfg_gains),
    .cfg_rates          (cfg_rates),
    .start_request      (start_request),
    .start_go           (start_go),
    .start_ack          (start_ack),
    .start_refused      (start_refused),
    .mem_request        (mem_request),
    .mem_address        (mem_address),
    .mem_ack            (mem_ack),
    .mem_error          (mem_error),
    .mem_data           (mem_data),
    .busy               (busy),
    .last_record        (last_record),
    .cap_arm            (cap_arm),
    .cap_stop           (cap_stop),
    .cap_done           (cap_done),
    .cap_ok             (cap_ok),
    .cap_window_start   (cap_window_start),
    .cap_in_reset       (cap_in_reset),
    .pass_start         (pass_start),
    .fb_valid           (fb_valid),
    .fb_ready           (fb_ready),
    .sym_valid          (sym_valid),
    .sym_index          (sym_index),
    .sym_last           (sym_last),
    .rs_rate            (rs_rate),
    .rs_kp              (rs_kp),
    .rs_ki              (rs_ki),
    .rs_done            (rs_done),
    .rs_metric          (rs_metric),
    .rs_loop_rate       (rs_loop_rate),
    .rs_warm            (rs_warm),
    .rs_start           (rs_start),
    .rs_offset          (rs_offset),
    .sof_en             (sof_en),
    .sof_thresh         (sof_thresh),
    .sof_done           (sof_done),
    .sof_found          (sof_found),
    .sof_index          (sof_index),
    .sof_pos            (sof_pos),
    .sof_freq           (sof_freq),
    .sof_peak           (sof_peak),
    .sof_mean_mag       (sof_mean_mag),
    .pls_start          (pls_start),
    .pls_freq_in        (pls_freq_in),
    .pls_thresh         (pls_thresh),
    .pls_done           (pls_done),
    .pls_ok             (pls_ok),
    .pls_modcod         (pls_modcod),
    .pls_type           (pls_type),
    .pls_freq           (pls_freq),
    .pls_phase          (pls_phase),
    .pls_metric         (pls_metric),
    .car_mode           (car_mode),
    .car_first          (car_first),
    .car_warm           (car_warm),
    .car_frame_index    (car_frame_index),
    .car_freq_in        (car_freq_in),
    .car_phase_in       (car_phase_in),
    .car_modcod         (car_modcod),
    .car_type           (car_type),
    .car_scramble_init  (car_scramble_init),
    .car_kp             (car_kp),
    .car_ki             (car_ki),
    .car_mu             (car_mu),
    .car_mean_mag       (car_mean_mag),
    .car_taps_in        (car_taps_in),
    .car_done           (car_done),
    .car_freq_out       (car_freq_out),
    .car_phase_out      (car_phase_out),
    .car_taps_out       (car_taps_out),
    .sym_header_phase   (sym_header_phase),
    .sym_carrier_phase  (sym_carrier_phase),
    .sym_carrier_bank   (sym_carrier_bank),
    .sym_bridge_read    (sym_bridge_read),
    .sym_bridge_bank    (sym_bridge_bank),
    .sym_bridge_address (sym_bridge_address),
    .sym_bridge_data    (sym_bridge_data),
    .ctx_read           (ctx_read),
    .ctx_write          (ctx_write),
    .ctx_address        (ctx_address),
    .ctx_write_data     (ctx_write_data),
    .ctx_bridge_read    (ctx_bridge_read),
    .ctx_bridge_address (ctx_bridge_address),
    .ctx_read_data      (ctx_read_data),
    .ctx_valid          (ctx_valid),
    .ctx_valid_set      (ctx_valid_set),
    .ctx_valid_channel  (ctx_valid_channel),
    .record_write       (record_write),
    .record_data        (record_data),
    .record_full        (record_full)
  );

  // Capture, frame buffer and passes
  acq_capture u_capture (
    .clk_cap          (clk_cap),
    .rst_cap_n        (rst_cap_n),
    .cap_data         (cap_data),
    .cap_valid        (cap_valid),
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cap_arm          (cap_arm),
    .cap_stop         (cap_stop),
    .cap_done         (cap_done),
    .cap_ok           (cap_ok),
    .cap_window_start (cap_window_start),
    .cap_in_reset     (cap_in_reset),
    .pass_start       (pass_start),
    .fb_valid         (fb_valid),
    .fb_data          (fb_data),
    .fb_ready         (fb_ready),
    .fb_last          (fb_last)
  );

  acq_resamp u_resamp (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .pass_start   (pass_start),
    .rs_rate      (rs_rate),
    .rs_kp        (rs_kp),
    .rs_ki        (rs_ki),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .fb_ready     (fb_ready),
    .fb_last      (fb_last),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_index    (sym_index),
    .sym_pos      (sym_pos),
    .sym_last     (sym_last),
    .rs_done      (rs_done),
    .rs_metric    (rs_metric),
    .rs_loop_rate (rs_loop_rate),
    .rs_warm      (rs_warm),
    .rs_start     (rs_start),
    .rs_offset    (rs_offset)
  );

  acq_sof_corr u_sof_corr (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .pass_start   (pass_start),
    .sof_en       (sof_en),
    .sof_thresh   (sof_thresh),
    .sym_valid    (sym_valid),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_index    (sym_index),
    .sym_pos      (sym_pos),
    .sym_last     (sym_last),
    .hdr_we       (hdr_we),
    .hdr_addr     (hdr_addr),
    .hdr_data     (hdr_data),
    .sof_done     (sof_done),
    .sof_found    (sof_found),
    .sof_index    (sof_index),
    .sof_pos      (sof_pos),
    .sof_freq     (sof_freq),
    .sof_peak     (sof_peak),
    .sof_mean_mag (sof_mean_mag)
  );

  acq_pls_dec u_pls_dec (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .pls_start   (pls_start),
    .pls_freq_in (pls_freq_in),
    .pls_thresh  (pls_thresh),
    .pls_rd_en   (pls_rd_en),
    .pls_rd_addr (pls_rd_addr),
    .pls_rd_data (pls_rd_data),
    .pls_done    (pls_done),
    .pls_ok      (pls_ok),
    .pls_modcod  (pls_modcod),
    .pls_type    (pls_type),
    .pls_freq    (pls_freq),
    .pls_phase   (pls_phase),
    .pls_metric  (pls_metric)
  );

  acq_carrier #(.TAPS(TAPS)) u_carrier (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .car_mode          (car_mode),
    .car_first         (car_first),
    .car_warm          (car_warm),
    .car_frame_index   (car_frame_index),
    .car_freq_in       (car_freq_in),
    .car_phase_in      (car_phase_in),
    .car_modcod        (car_modcod),
    .car_type          (car_type),
    .car_scramble_init (car_scramble_init),
    .car_kp            (car_kp),
    .car_ki            (car_ki),
    .car_mu            (car_mu),
    .car_mean_mag      (car_mean_mag),
    .car_taps_in       (car_taps_in),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_index         (sym_index),
    .sym_pos           (sym_pos),
    .sym_last          (sym_last),
    .eqs_we            (eqs_we),
    .eqs_addr          (eqs_addr),
    .eqs_data          (eqs_data),
    .car_done          (car_done),
    .car_freq_out      (car_freq_out),
    .car_phase_out     (car_phase_out),
    .car_taps_out      (car_taps_out)
  );

  // Stores
  acq_sym_store u_sym_store (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .busy             (busy),
    .header_phase     (sym_header_phase),
    .carrier_phase    (sym_carrier_phase),
    .carrier_bank     (sym_carrier_bank),
    .hdr_we           (hdr_we),
    .hdr_addr         (hdr_addr),
    .hdr_data         (hdr_data),
    .pls_rd_en        (pls_rd_en),
    .pls_rd_addr      (pls_rd_addr),
    .pls_rd_data      (pls_rd_data),
    .eqs_we           (eqs_we),
    .eqs_addr         (eqs_addr),
    .eqs_data         (eqs_data),
    .bridge_read      (sym_bridge_read),
    .bridge_bank      (sym_bridge_bank),
    .bridge_address   (sym_bridge_address),
    .bridge_read_data (sym_bridge_data)
  );

  acq_ctx_store u_ctx_store (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .busy           (busy),
    .seq_read       (ctx_read),
    .seq_write      (ctx_write),
    .seq_address    (ctx_address),
    .seq_write_data (ctx_write_data),
    .bridge_read    (ctx_bridge_read),
    .bridge_address (ctx_bridge_address),
    .read_data      (ctx_read_data),
    .valid_set      (ctx_valid_set),
    .valid_channel  (ctx_valid_channel),
    .valid_clear    (ctx_clear),
    .valid          (ctx_valid)
  );

  // Result port
  acq_result u_result (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .record_write (record_write),
    .record_data  (record_data),
    .record_full  (record_full),
    .last_record  (last_record),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready)
  );

  // Scan chains and the scan_mode gate on scan_out are added after synthesis
  assign scan_out = '0;

endmodule
