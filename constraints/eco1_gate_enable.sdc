# counter gate enables, clk
# the gate takes its enable about 79 ps of tree ahead of the counter flops that feed the new
# saturation detect, and its enable setup is about 45 ps at SS. With ideal clocks synthesis would
# give the detect the whole period and could build it from the increment's ripple carry, so the
# enables get the period less the lag, the setup and the setup uncertainty.
# The lag is the settings' gate_lag (79 ps in the released layouts; a derivative takes it from its
# own clock report).
if {![info exists ::clk_period]} {
  set ::clk_period 889
}
if {![info exists ::gate_lag]} {
  error "the gate-enable constraint needs gate_lag from flow/settings.tcl"
}
set gate_enable_setup 45
set_max_delay [expr {$::clk_period - $::gate_lag - $gate_enable_setup - 27}] \
  -to [get_pins -hierarchical {*g_counter*u_gate*u_icg/ENA}]
