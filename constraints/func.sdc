# clocks
# the period of clk is the grade's: 889 ps (1.125 GHz) unless a grade's period file, read first,
# sets ::clk_period. It also bounds the register bridge crossings below.
if {![info exists ::clk_period]} {
  set ::clk_period 889
}
create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs (the 64x256 of the releases up to 3.0, the 256x256 of the deep derivative) have only
# a typical view and take 10% on their cell delays either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# mode
# capture runs with scan_en low. The flow's own SDC sets scan_en_free to leave it timed for
# hold repair on the shift paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# return stream and reset, clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {ret_valid ret_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {ret_valid ret_data[*] rst_n}]
set_output_delay {*}$outside -max 400 [get_ports ret_ready]
set_output_delay {*}$outside -min 0 [get_ports ret_ready]

# leaf stream, clk
set_input_delay {*}$outside -max 355 [get_ports leaf_ready]
set_input_delay {*}$outside -min 0 [get_ports leaf_ready]
set_output_delay {*}$outside -max 355 [get_ports {leaf_valid leaf_last leaf_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {leaf_valid leaf_last leaf_data[*]}]

# scan chains 0 to 62, clk
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend chain_in "scan_in\[$chain\]"
  lappend chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 400 [get_ports $chain_in]
set_input_delay {*}$outside -min 0 [get_ports $chain_in]
set_output_delay {*}$outside -max 400 [get_ports $chain_out]
set_output_delay {*}$outside -min 0 [get_ports $chain_out]

# register port and reset, cfg_clk
set config_side [at_mean_arrival cfg_clk]
set_input_delay {*}$config_side -max 2000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] cfg_rst_n}]
set_input_delay {*}$config_side -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] cfg_rst_n}]
set_output_delay {*}$config_side -max 2000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$config_side -min 0 [get_ports {csr_ack csr_rdata[*]}]

# scan chain 63, cfg_clk
set_input_delay {*}$config_side -max 2000 [get_ports {scan_in[63]}]
set_input_delay {*}$config_side -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$config_side -max 2000 [get_ports {scan_out[63]}]
set_output_delay {*}$config_side -min 0 [get_ports {scan_out[63]}]

# scan enable
if {[info exists ::scan_en_free] && $::scan_en_free} {
  set_input_delay {*}$outside -max 400 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# register bridge crossings
# the only paths between the clocks are the request level into the clk-side synchronizer, the
# request fields that it qualifies, the acknowledge level into the cfg-side synchronizer and the
# holding register that it qualifies into csr_rdata. Each is bounded at one clk period, which
# lets the qualified data settle before the level that releases them leaves its synchronizer.
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# hold is not checked on the asynchronous crossings, which the synchronizers protect
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
