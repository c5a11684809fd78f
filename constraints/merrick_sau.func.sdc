# Merrick-SAU functional constraints

# Core clock
# The period is the 800 MHz part's unless CLOCK_PERIOD_PS gives the grade's (1111 at 900 MHz).
set clock_period 1250
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
  set clock_period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI clock
# The AXI clock gate passes every other core edge, so axi_clk is clk divided by two at the gate's
# output. The layout is read flat, so the gate's output is found by query on its leaf pin.
set axi_gate_output [get_pins -hierarchical -filter "full_name =~ *u_axi_gate* && lib_pin_name == GCLK" *]
if {[llength $axi_gate_output] != 1} {
  error "expected one AXI clock gate output, found [llength $axi_gate_output]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_gate_output
set_clock_uncertainty -setup 80 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# No instance here needs the 10% derate of a typical-only view. The banks are timed by their own
# Liberty at each corner, and their SRAMs carry that derate inside the bank.

# Test controls
# Scan shift is timed in its own mode, so the scan enable and the test mode are held low here.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Port delays
# Each port keeps the 800 MHz part's share of its clock's period, since the stream buffers, the
# stream register file and the AXI interconnect run on the same clocks: 40% on the lanes and the
# other core ports, 44.8% on the stream port and 48% of axi_clk on the AXI port.
set lane_delay [expr {$clock_period * 40 / 100.0}]
set stream_delay [expr {$clock_period * 448 / 1000.0}]
set axi_delay [expr {2 * $clock_period * 48 / 100.0}]

# Update lanes
set lane_inputs [get_ports {upd0_valid upd0_index[*] upd0_value[*] upd1_valid upd1_index[*] upd1_value[*]}]
set_input_delay {*}$core_outside -max $lane_delay $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set lane_outputs [get_ports {upd0_ready upd1_ready}]
set_output_delay {*}$core_outside -max $lane_delay $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# Stream port
set stream_inputs [get_ports {sp_in_valid sp_in_data[*] sp_out_ready}]
set_input_delay {*}$core_outside -max $stream_delay $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set stream_outputs [get_ports {sp_in_ready sp_out_valid sp_out_data[*] sp_out_last}]
set_output_delay {*}$core_outside -max $stream_delay $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# AXI clock phase
set_input_delay {*}$core_outside -max $lane_delay [get_ports axi_clk_en]
set_input_delay {*}$core_outside -min 0 [get_ports axi_clk_en]

# Scan chain ends
set_input_delay {*}$core_outside -max $lane_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $lane_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$core_outside -max $lane_delay $reset_inputs
set_input_delay {*}$core_outside -min 0 $reset_inputs
# Both resets are asynchronous and enter only two-flop reset synchronizers, which resolve the
# arrival. Their wires are bounded to one core period instead of being timed against an edge.
set_max_delay $clock_period -ignore_clock_latency -from $reset_inputs
# An asynchronous arrival has no hold relation to the synchronizer clock.
set_false_path -hold -from $reset_inputs
