# Merrick-SAU hand-off view constraints

# Written for the Liberty views alone, which write_timing_model makes from clocks and exceptions
# only. It sets aside every port delay, port load and derate, so none are given here, and the sign-off
# helper that places port delays is not sourced.

# Core clock
# The period is the 800 MHz part's unless CLOCK_PERIOD_PS gives the grade's (1111 at 900 MHz).
set clock_period 1250
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set clock_period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]

# AXI clock
# No clock is generated at the AXI clock gate, so the AXI registers are clk sinks through the gate.
# write_timing_model writes arcs only against clocks defined on ports, and the func SDC's axi_clk
# would leave every AXI pin without one. The arcs therefore count from every clk edge, and the
# integration notes give the two-cycle relation of the AXI pins.

# Test controls
# The test mode is static in each mode and stays low. The scan enable is left free, so that scan_en
# and scan_in carry arcs for the shift mode as well.
set_case_analysis 0 [get_ports test_mode]

# Resets
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay $clock_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
