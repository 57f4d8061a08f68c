# clocks
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have only a typical view and take 10% on their cell delays either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# mode
# shift holds scan_en high and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# every port gets 40% of the shift period outside the block, in each direction
set outside_share [expr {0.4 * $period}]

# scan chains 0 to 62 and the clk ports
set outside [at_mean_arrival clk]
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend chain_in "scan_in\[$chain\]"
  lappend chain_out "scan_out\[$chain\]"
}
set clk_inputs [concat $chain_in {ret_valid ret_data[*] rst_n leaf_ready}]
set clk_outputs [concat $chain_out {ret_ready leaf_valid leaf_last leaf_data[*]}]
set_input_delay {*}$outside -max $outside_share [get_ports $clk_inputs]
set_input_delay {*}$outside -min 0 [get_ports $clk_inputs]
set_output_delay {*}$outside -max $outside_share [get_ports $clk_outputs]
set_output_delay {*}$outside -min 0 [get_ports $clk_outputs]

# scan chain 63 and the cfg_clk ports
set config_side [at_mean_arrival cfg_clk]
set config_inputs {scan_in[63] csr_req csr_we csr_addr[*] csr_wdata[*] cfg_rst_n}
set config_outputs {scan_out[63] csr_ack csr_rdata[*]}
set_input_delay {*}$config_side -max $outside_share [get_ports $config_inputs]
set_input_delay {*}$config_side -min 0 [get_ports $config_inputs]
set_output_delay {*}$config_side -max $outside_share [get_ports $config_outputs]
set_output_delay {*}$config_side -min 0 [get_ports $config_outputs]

# register bridge crossings
# the two shift clocks have no fixed phase, and the bridge crossings stay asynchronous here,
# each bounded at one clk period
set_max_delay $period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# hold is not checked on the asynchronous crossings, which the synchronizers protect
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
