# fit_engine, functional mode
source /opt/signoff/sdc.tcl

set period 8.5106

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Test mode is off in functional mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
# Outputs go to registers of the chip. Each is loaded with 20 fF, about 100 um of wire and
# one register input, and the chip buffers longer wires.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Registered ports
# Every port except the template row is registered at the engine's edge, and the chip gets
# 3.5 ns of each crossing (the specification, section Engine port budgets).
set outside [at_mean_arrival clk]
set template_row [get_ports {tpl_row[*]}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in {test_mode scan_en}} continue
    if {[string match {tpl_row*} [get_name $port]]} continue
    lappend inputs $port
}
set_input_delay {*}$outside -max 3.5 $inputs
set_input_delay {*}$outside -min 0.3 $inputs
set_output_delay {*}$outside -max 3.5 [all_outputs]
set_output_delay {*}$outside -min 0.3 [all_outputs]

# Template row
# The row comes straight from the template macros, 5.2 ns of access and 0.8 ns of wire.
set_input_delay {*}$outside -max 6.0 $template_row
set_input_delay {*}$outside -min 0.3 $template_row
