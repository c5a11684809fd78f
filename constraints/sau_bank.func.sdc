# Bank functional constraints

# Core clock
# The period is the 800 MHz part's unless CLOCK_PERIOD_PS gives the grade's (1111 at 900 MHz).
set clock_period 1250
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set clock_period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift is timed in its own mode, so the scan enable and the test mode are held low here.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have a typical view only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port delays
# Every port but the update port is registered on both sides and gets 48% of the period outside
# the bank (600 ps at 800 MHz, 533 ps at 900 MHz).
set port_delay [expr {$clock_period * 48 / 100.0}]

# Reset
set_input_delay {*}$outside -max $port_delay [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# Update port
# The landing slot is the only register on this port, so the top's skid register, credit check,
# grant and broadcast spine take 68% of the period in front of it. At 800 MHz that is 850 ps: 60 ps
# clock to output, 450 ps of grant and 340 ps of spine, which leaves 1250 - 850 - 40 = 360 ps in the
# bank for the slot select. At 900 MHz the path as routed at 800 MHz is 119 ps too long, and the
# same share splits that between the levels: the top gets 755.5 ps, about 80 ps under what its routed
# path took at 800 MHz, and the bank keeps 315.5 ps, 44.5 ps under its 800 MHz share.
set update_delay [expr {$clock_period * 68 / 100.0}]
set update_inputs [get_ports {upd0_grant upd1_grant upd1_older upd0_word* upd0_value* upd0_format upd1_word* upd1_value* upd1_format}]
set_input_delay {*}$outside -max $update_delay $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max $port_delay [get_ports credit_return]
set_output_delay {*}$outside -min 0 [get_ports credit_return]

# Load and drain ports
set stream_inputs [get_ports {load_valid load_word* load_data* drain_valid drain_word* drain_clear}]
set_input_delay {*}$outside -max $port_delay $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [get_ports {drain_data_valid drain_data*}]
set_output_delay {*}$outside -max $port_delay $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Status
set status_outputs [get_ports {init_done busy err_invalid err_overflow}]
set_output_delay {*}$outside -max $port_delay $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan chain ends
set_input_delay {*}$outside -max $port_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
