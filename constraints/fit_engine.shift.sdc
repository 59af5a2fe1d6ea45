# fit_engine, scan shift mode
source /opt/signoff/sdc.tcl

set period 40.0

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Test mode opens every clock gate. scan_en stays free, so that both the shift and the
# capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Ports
# The chip gets 10 ns of the shift cycle on each side of the boundary.
set outside [at_mean_arrival clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] eq "test_mode"} continue
    lappend inputs $port
}
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.3 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.3 [all_outputs]
