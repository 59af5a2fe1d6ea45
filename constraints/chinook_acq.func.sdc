# chinook_acq, functional mode
source /opt/signoff/sdc.tcl

# The cell that drives a pin's net
proc driver_cell {pin} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter {direction == output}]
    get_cells -of_objects $drivers
}

# core_clk
create_clock -name core_clk -period 8.5106 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# adc_clk
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
set_clock_uncertainty -setup 0.6 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# host_clk and the forwarded out_clk
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]
# out_clk is host_clk itself, passed through the edge mux of its pad bit as a select. Its
# latency is traced through that select alone, not through the flops in front of the mux.
create_generated_clock -name out_clk -combinational -source [get_ports host_clk] [get_ports out_clk]
# out_clk and its data leave on the same host_clk edge and share that clock's jitter, so only
# on-chip uncertainty is added.
set_clock_uncertainty 0.05 [get_clocks out_clk]

# spi_sclk
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# Test controls
# Test mode is off, so the test clock muxes pass each domain's own clock and the clock gates
# follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# Macro BIST ports
if {![info exists bist_enable]} {
    set bist_enable 0
}
set bist_selects [get_pins -of_objects [get_cells * -filter {ref_name =~ RM_IHPSG13_*}] \
    -filter {lib_pin_name =~ *_BIST_EN}]
# The macros' functional ports are selected here. The BIST mode reads these constraints with
# bist_enable set to 1, which selects their BIST ports instead.
set_case_analysis $bist_enable $bist_selects

# Test clock muxes
# Each domain's test clock mux passes its own clock while test mode is held off. The kit mux
# has no condition on its test input arc, so the timer would also carry core_clk into every
# domain. That arc is cut here.
set_disable_timing -from A1 -to X [get_cells {*_clock_mux.u_cell}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# ADC port
# Data and marker are valid from 2.5 ns before to 2.5 ns after each adc_clk edge.
set adc_inputs [get_ports {adc_data[*] adc_marker}]
set_input_delay -clock adc_clk -max 7.5 $adc_inputs
set_input_delay -clock adc_clk -min 2.5 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 7.5 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 2.5 -add_delay $adc_inputs

# Scan inputs
# adc_data[7:0] also carry the chains' scan inputs: into the engines' scan inputs for chains 0 to
# 3, and into the first flop of each of the other chains, whose flops are mostly on core_clk.
# Scan enable is held off here, so none of these selects anything, but the paths still cross
# from adc_clk and keep a bound instead of a false path. The bound counts from the ADC's launch,
# its own 7.5 ns included, so it is one adc_clk period rather than the core period of the
# synchronised crossings. The synthesised netlist has no scan flops yet. In a flat session
# with the engines' netlists linked in, their scan inputs are hierarchical pins, where a path
# cannot end, so the bound goes to the engines' own scan data pins, which the scan inputs reach
# at each chain's first flop and nothing from the pads reaches elsewhere (flat timing read
# -3.38 ns there without it, run sixth-4).
set scan_data_pins [concat [get_pins -quiet */SCD] \
    [get_pins -quiet -filter "is_hierarchical == 0" u_engine_*/scan_in*]]
if {[llength [get_pins -quiet -filter "is_hierarchical == 1" u_engine_*/scan_in*]] > 0} {
    set scan_data_pins [concat $scan_data_pins [get_pins -quiet u_engine_*/*/SCD]]
}
if {[llength $scan_data_pins] > 0} {
    set_max_delay 20.0 -ignore_clock_latency -from $adc_inputs -to $scan_data_pins
    # Scan data pins take nothing in these modes, so they have no hold check.
    set_false_path -hold -from $adc_inputs -to $scan_data_pins
}

# Host link
# Every output changes on both host_clk edges and must stay within 1.0 ns of out_clk at the pins.
set link_outputs [get_ports {out_data[*] out_valid out_frame}]
set_output_delay -clock out_clk -max -1.0 $link_outputs
set_output_delay -clock out_clk -min 1.0 $link_outputs
set_output_delay -clock out_clk -clock_fall -max -1.0 -add_delay $link_outputs
set_output_delay -clock out_clk -clock_fall -min 1.0 -add_delay $link_outputs
# Each pad bit has an edge mux selected by host_clk itself, and out_clk comes out of the same
# structure. A pad changes only when its select switches, since each mux input settles half a
# cycle before it is selected, so every word leaves through the select on the same host_clk
# edge as out_clk and is compared with that edge (the specification, section Host link timing).
# The flops behind the mux inputs keep the default relation, their setup to the out_clk edge
# that selects them and their hold to the edge that deselects them.
set edge_selects {}
foreach pad [get_cells u_pad_out_* -filter {ref_name == sg13g2_IOPadOut30mA}] {
    set port_test_mux [driver_cell [get_pins -of_objects $pad -filter {direction == input}]]
    set port_edge_mux [driver_cell [get_pins -of_objects $port_test_mux -filter {lib_pin_name == A0}]]
    lappend edge_selects [get_pins -of_objects $port_edge_mux -filter {lib_pin_name == S}]
}
# The timer takes host_clk at a select as the clock itself used as data, so these paths start
# at the host_clk port and not at a register of the host_clk clock, and the exceptions name
# that port. The chip testbench's host receiver takes every word 5 ns after the out_clk edge
# it left with, so a word on the other edge fails its packet checks.
set_multicycle_path 0 -setup -from [get_ports host_clk] -through $edge_selects -to $link_outputs
# The hold check then falls on that same edge.
set_multicycle_path -1 -hold -from [get_ports host_clk] -through $edge_selects -to $link_outputs
# A word that leaves through the select on a rising edge is never compared with a falling edge of out_clk.
set_false_path -rise_from [get_ports host_clk] -through $edge_selects -fall_to [get_clocks out_clk]
# A word that leaves through the select on a falling edge is never compared with a rising edge of out_clk.
set_false_path -fall_from [get_ports host_clk] -through $edge_selects -rise_to [get_clocks out_clk]
# The two flops in front of the out_clk pad have their inputs tied to 0 and 1, so they never
# change after the first host_clk edge, and out_clk changes only through the edge mux select,
# which its generated clock times. Their paths need no bound.
# The timer ends no data path at out_clk, which is the generated clock's source, and the flow's
# endpoint check would still count the port as unconstrained. This output delay only marks it
# as constrained and times nothing.
set_output_delay 0.0 -clock host_clk [get_ports out_clk]

# SPI, mode 0
# The master changes MOSI and CS_N on the falling edge, valid within 30 ns, and samples MISO
# on the rising edge, 20 ns ahead of which MISO must be valid.
set_input_delay -clock spi_sclk -clock_fall -max 30.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Asynchronous inputs and the interrupt
# host_ready and rst_n have no timing relation to any clock. host_ready reaches a two-flop
# synchroniser, and rst_n clears flops directly and reaches the reset synchronisers. Each gets
# a clock only so that its paths start, and these are bounded by one core cycle instead.
set asynchronous_inputs [get_ports {host_ready rst_n}]
set_input_delay 0.0 -clock host_clk [get_ports host_ready]
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_max_delay 8.5106 -ignore_clock_latency -from $asynchronous_inputs
# Asynchronous inputs have no hold check.
set_false_path -hold -from $asynchronous_inputs
# irq is a level that the host samples without a clock. Its pad path is bounded by two core
# cycles.
set_max_delay 17.0 -to [get_ports irq]
# irq has no hold check.
set_false_path -hold -to [get_ports irq]

# Clock domain crossings
# The four input clocks come from separate sources. Every crossing goes through a Gray-coded
# FIFO pointer, a two-flop synchroniser or a toggle handshake, and its path is bounded by the
# faster clock's period so that the bits of a pointer arrive within one cycle of each other.
set clock_periods {core_clk 8.5106 adc_clk 20.0 host_clk 20.0 spi_sclk 100.0}
foreach {from from_period} $clock_periods {
    foreach {to to_period} $clock_periods {
        if {$from eq $to} continue
        set from_clocks [get_clocks $from]
        set to_clocks [get_clocks $to]
        # One bound per pair of clocks, the faster one's period
        set_max_delay [expr {min($from_period, $to_period)}] -ignore_clock_latency -from $from_clocks -to $to_clocks
        # Crossings have no hold check, since the clocks have no phase relation.
        set_false_path -hold -from $from_clocks -to $to_clocks
    }
}

# CS_N also reaches a core_clk synchroniser. Its bound counts from the master's launch, so it
# is the master's 30 ns plus one core cycle.
set_max_delay 38.5106 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
