# tethys_demux, scan shift

# Clocks
set shift_period 40.0
# The crossings keep the functional core period of the grade as their bound:
# 7.143 ns at 140 MHz, 8.333 ns at 120 MHz, from CORE_PERIOD_NS as in func.sdc.
if {[info exists ::CORE_PERIOD_NS]} {
    set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    error "shift.sdc: CORE_PERIOD_NS, the core period of the grade, is not set"
}
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Test pins
# Test mode passes the reset pins straight to the registers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# The tester drives and samples every port within 40% of the shift period
set window [expr {0.4 * $shift_period}]

# Samples, chirp and stream
set core_inputs [get_ports {smp_valid smp_rx[*] smp_i[*] smp_q[*] chirp_start m_axis_tready}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_clock -max $window $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $window $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Register ring
set_input_delay {*}$ring_clock -max $window [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_clock -max $window [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Test ports
# Chains 0 to 6 run on clk and chain 7 on ring_clk, so each scan port is
# timed against the clock of its own chain.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $window $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max $window $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max $window [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max $window [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets
# The reset pins are asynchronous and have no budget of their own. The
# zero delays only give them a clock, and the bound below times them.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
# In test mode the reset pins drive every register's clear directly. They are
# asynchronous to both clocks, so their paths get one core period as a bound
# and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# The ring handshake is a four-phase crossing whose data stays still while the
# synchronized request or acknowledge is seen. The bound is the functional
# core period, as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
