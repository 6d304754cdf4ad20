# acq functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 941.176 [get_ports clk_core]

# clk_cfg is clk_core divided by two at the chip top with aligned rising
# edges, so paths between the two are timed as ordinary synchronous paths.
create_clock -name clk_cfg -period 1882.353 -waveform {0 941.176} [get_ports clk_cfg]

create_clock -name clk_cap -period 1388.889 [get_ports clk_cap]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test ports
# scan_en and scan_mode are held low by the chip top in function.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# capture bus, west
set capture [at_mean_arrival clk_cap]
set_input_delay {*}$capture -max 650 [get_ports {cap_data[*] cap_valid}]
set_input_delay {*}$capture -min 0 [get_ports {cap_data[*] cap_valid}]

# result port, east
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 380 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 380 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core -min 0 [get_ports {res_data[*] res_valid}]

# AXI4-Lite, north
set config [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid
  cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready
  cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set_input_delay {*}$config -max 900 $cfg_inputs
set_input_delay {*}$config -min 0 $cfg_inputs
set_output_delay {*}$config -max 900 $cfg_outputs
set_output_delay {*}$config -min 0 $cfg_outputs

# asynchronous resets
set resets [get_ports {rst_core_n rst_cfg_n rst_cap_n}]
# Each reset enters only the asynchronous stages of its own synchronizer.
# The bound keeps the pin-to-flop wire short, and an input without a clock
# has no hold check.
set_max_delay -ignore_clock_latency 400 -from $resets
set_false_path -hold -from $resets

# scan input
# Chain 0 holds the clk_cap flops, chain 1 the clk_cfg flops and the others
# the clk_core flops, so each scan_in is referred to its own chain's clock.
set_input_delay {*}$capture -max 0 [get_ports {scan_in[0]}]
set_input_delay {*}$capture -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$config -max 0 [get_ports {scan_in[1]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[1]}]
set core_chain_heads [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max 0 $core_chain_heads
set_input_delay {*}$core -min 0 $core_chain_heads
# scan_in reaches only the scan pins of the chain heads, and scan_en = 0
# keeps those out of every capture, so it has no functional timing.
set_false_path -from [get_ports {scan_in[*]}]

# clk_cap crossings
set into_core [get_cells {u_capture.u_fifo.u_wptr_sync.sync_stage1_q*
  u_capture.u_fifo.u_status_sync.sync_stage1_q*}]
set into_capture [get_cells {u_capture.u_ingress.u_core_reset_sync.sync_stage1_q*
  u_capture.u_ingress.u_enable_sync.sync_stage1_q*}]
set held_time [get_cells u_capture.u_ingress.ctime_first_q*]

# Gray write pointer and status flags into clk_core through two-flop
# synchronizers. One clk_core period without clock latency keeps the Gray
# bits within a cycle of each other, and hold is false because the first
# stage resolves on a later edge either way.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_cap] -to $into_core
set_false_path -hold -from [get_clocks clk_cap] -to $into_core

# Core reset and capture enable into clk_cap through two-flop
# synchronizers, with the same bound and no hold check.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to $into_capture
set_false_path -hold -from [get_clocks clk_core] -to $into_capture

# The first transfer's time is held in clk_cap while its flag crosses the
# status synchronizer, so clk_core reads it three cycles after it settles.
set_max_delay -ignore_clock_latency 941 -from $held_time -to [get_clocks clk_core]
set_false_path -hold -from $held_time -to [get_clocks clk_core]
