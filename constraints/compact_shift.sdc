# Scan shift and capture constraints of the compact derivative

source /opt/signoff/sdc.tcl

# Clock
set clock_period 40.0
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan_mode high in this mode, so that the tester drives the reset directly through rst_n.
# scan_en is left free, so that its paths to the scan and test enables are timed with the
# tester's budget below, and the capture paths with them.
set_case_analysis 1 [get_ports scan_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# Tester ports, 40% of the period on each side
set port_delay [expr {0.4 * $clock_period}]
set outside [at_mean_arrival clk]
set tester_inputs [get_ports {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tdest s_axis_tlast scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $port_delay $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set tester_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tdest m_axis_tlast scan_out[*]}]
set_output_delay {*}$outside -max $port_delay $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs
