source /opt/signoff/sdc.tcl

# mode: func, shift, or flow (func with scan_en left free for hold repair)
set mode func
if {[info exists ::env(GRISON_SDC_MODE)]} {
  set mode $::env(GRISON_SDC_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
} else {
  set core_period 1000
  set cfg_period 2000
}
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk_cfg is clk_core divided by two outside the block and reaches it on its own pin,
# so crossings are timed as synchronous with the pin skew added on top of the clock uncertainty
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  set_clock_uncertainty -from $from -to $to -setup 80
  set_clock_uncertainty -from $from -to $to -hold 58
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# test mode
if {$mode eq "func"} {
  # scan_en is held low in functional mode, so scan flops take D and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # scan_en is held high in shift, so scan flops take SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports ec_*]

# ports by interface
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

set core_in [get_ports {rst_core_n cu_valid cu_first cu_data[*] cu_desc[*] above_valid above_col[*] above_half above_data[*] rec_ready ec_ready scan_en}]
set cfg_in [get_ports {rst_cfg_n cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]

# chain 15 holds the clk_cfg flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_scan_in [get_ports {scan_in[15]}]
set cfg_scan_out [get_ports {scan_out[15]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 2000 [concat $core_in $core_scan_in]
  set_input_delay {*}$core -min 0 [concat $core_in $core_scan_in]
  set_input_delay {*}$cfg -max 2000 [concat $cfg_in $cfg_scan_in]
  set_input_delay {*}$cfg -min 0 [concat $cfg_in $cfg_scan_in]
  set_output_delay {*}$core -max 2000 [concat [get_ports {cu_ready above_ready rec_valid rec_last rec_data[*] ec_valid ec_data[*] ec_side[*]}] $core_scan_out]
  set_output_delay {*}$core -min 0 [concat [get_ports {cu_ready above_ready rec_valid rec_last rec_data[*] ec_valid ec_data[*] ec_side[*]}] $core_scan_out]
  set_output_delay {*}$cfg -max 2000 [concat $cfg_out $cfg_scan_out]
  set_output_delay {*}$cfg -min 0 [concat $cfg_out $cfg_scan_out]
} else {
  # core clock and reset, scan
  set_input_delay {*}$core -max 400 [get_ports {rst_core_n scan_en}]
  set_input_delay {*}$core -min 0 [get_ports {rst_core_n scan_en}]
  set_input_delay {*}$core -max 400 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 400 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out

  # cu in
  set_input_delay {*}$core -max 400 [get_ports {cu_valid cu_first cu_data[*] cu_desc[*]}]
  set_input_delay {*}$core -min 0 [get_ports {cu_valid cu_first cu_data[*] cu_desc[*]}]
  set_output_delay {*}$core -max 400 [get_ports cu_ready]
  set_output_delay {*}$core -min 0 [get_ports cu_ready]

  # row above in
  set_input_delay {*}$core -max 400 [get_ports {above_valid above_col[*] above_half above_data[*]}]
  set_input_delay {*}$core -min 0 [get_ports {above_valid above_col[*] above_half above_data[*]}]
  set_output_delay {*}$core -max 400 [get_ports above_ready]
  set_output_delay {*}$core -min 0 [get_ports above_ready]

  # reconstruction out
  set_input_delay {*}$core -max 450 [get_ports rec_ready]
  set_input_delay {*}$core -min 0 [get_ports rec_ready]
  set_output_delay {*}$core -max 450 [get_ports {rec_valid rec_last rec_data[*]}]
  set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_last rec_data[*]}]

  # entropy coder out
  set_input_delay {*}$core -max 500 [get_ports ec_ready]
  set_input_delay {*}$core -min 0 [get_ports ec_ready]
  set_output_delay {*}$core -max 500 [get_ports {ec_valid ec_data[*] ec_side[*]}]
  set_output_delay {*}$core -min 0 [get_ports {ec_valid ec_data[*] ec_side[*]}]

  # configuration
  set_input_delay {*}$cfg -max 400 [get_ports rst_cfg_n]
  set_input_delay {*}$cfg -min 0 [get_ports rst_cfg_n]
  set_input_delay {*}$cfg -max 1000 [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
  set_input_delay {*}$cfg -min 0 [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
  set_output_delay {*}$cfg -max 1000 $cfg_out
  set_output_delay {*}$cfg -min 0 $cfg_out
  set_input_delay {*}$cfg -max 400 $cfg_scan_in
  set_input_delay {*}$cfg -min 0 $cfg_scan_in
  set_output_delay {*}$cfg -max 400 $cfg_scan_out
  set_output_delay {*}$cfg -min 0 $cfg_scan_out
}

# flow only: scan_en changes under shift timing alone (held at 0 in func, a 10 ns period in shift),
# so the flow gives its paths the shift period. At 1 GHz the repair after run r14's tree chased
# scan_en into the split gates' SE pins (-675 ps), a path that no sign-off mode times.
# The hold multicycle counts capture periods (-end), so that the hold edge is the launch edge
# for clk_cfg too; counted in clk_core periods it asked 9 ns of hold at clk_cfg's SE pins (run r15).
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -end -from [get_ports scan_en]
}
