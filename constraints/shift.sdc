# acq scan shift (ps, fF)

# tester clock
# The tester drives the same 200 MHz clock into all three clock ports.
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
create_clock -name clk_cap -period 5000 [get_ports clk_cap]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test ports
# Shift holds scan_en and scan_mode high, which opens every clock gate and
# passes the chain ends to scan_out.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
# The macros have only a typical Liberty view, so they take 10%. The first
# pattern takes both frame-buffer macros, 256x64 and the wide 256x128.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x* */fakeregfile_64x64
  */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x* */fakeregfile_64x64
  */fakeram7_128x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

# ports by domain
# Chain 0 holds the clk_cap flops, chain 1 the clk_cfg flops and chains 2
# to 15 the clk_core flops, so each scan port is timed to its own clock.
set domains {
  clk_cap  {cap_data[*] cap_valid rst_cap_n scan_in[0]}
  clk_cfg  {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready
            cfg_araddr[*] cfg_arvalid cfg_rready rst_cfg_n scan_in[1]}
  clk_core {res_ready rst_core_n scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
            scan_in[13] scan_in[14] scan_in[15]}
}
set outputs {
  clk_cap  {scan_out[0]}
  clk_cfg  {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*]
            cfg_rresp[*] cfg_rvalid scan_out[1]}
  clk_core {res_data[*] res_valid scan_out[2] scan_out[3] scan_out[4] scan_out[5]
            scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
            scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
}

foreach clock {clk_cap clk_cfg clk_core} {
  set tester [at_mean_arrival $clock]
  set inputs [get_ports [dict get $domains $clock]]
  set_input_delay {*}$tester -max 2000 $inputs
  set_input_delay {*}$tester -min 0 $inputs
  set chain_outputs [get_ports [dict get $outputs $clock]]
  set_output_delay {*}$tester -max 2000 $chain_outputs
  set_output_delay {*}$tester -min 0 $chain_outputs
}
