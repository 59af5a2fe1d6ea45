# chinook_acq settings by stage

# synthesis
set clock_period_ns 8.5106
set keep_modules {}

# floorplan
# Distances in um. The pad row sits io_offset from the die edge, leaving room for the bond
# pads and the seal ring, and the core ring fills ring_space between the pads and the core.
set io_offset 120
set pad_depth 180
set pad_pitch 80
set supply_filler 10
# The die is taller than the west and east rows need, so their pads are spread over it.
set spread_rows {west east}
# The core ring takes 30 um beside the core (5 um offset, two 10 um rings 5 um apart). 40 um
# leaves 10 um to the pads' core side, and each 5 um less takes about 0.06 mm2 off the die.
set ring_space 40
# The specification's 52% is the most that the content may fill. The stage aims 0.5% below it:
# its rows come out one row (0.17%) short of the height that it sizes the core with, and what
# the stages after placement add varies from run to run, so that run eleventh-2, sized at 52.0%
# on the stage's own figures, came to 52.08%.
set utilisation 0.515
# Clock tree, hold and repair buffers and antenna diodes took the chip's own cells from 0.430
# mm2 after synthesis, with scan flops, to 0.599 mm2 after routing (run third-2).
set cell_growth 1.40
set macro_halo 20
# Each band's channel holds the copy's update, read-out and BIST collars. At 120 um its mouths
# at the band gap overflowed in global routing, and nets crossed the macros; 160 um routed.
set band_channel 160
# The gap between the two macros of each band row is the way from the middle band into the
# band's channel, and lies over the middle of the template stack. At 40 um, about 290 nets
# crossed the north band's inner row over the macros.
set band_gap 100
# The corridors above and below the engines carry the middle band's east-west nets and the
# engines' north pins, about 260 nets over the north one (run fifth-1). At 40 um, global routing
# took about 3,000 overflows through the engines, and at 100 um none.
set corridor 95
# The middle band row sets the least core width, so its ends are kept short. The ADC and host
# logic sits beside the bands, which leave about 300 um at each end of the core.
set engine_west 50
# The gaps beside the template stack are the middle band's only north-south passages between
# the engines. At 80 um, nets crossed the template macros.
set stack_gap 120
set stack_channel 120
# Level with the engines' middle, the stack split the middle band's logic in two, and global
# routing took the nets between the halves round it: 79 rounds, nets up to 4 mm and -8.28 ns at
# sign-off (run second-3). Against the engines' south edge it leaves the logic in one piece above
# it, beside the engines' north pins: 5.0 against 5.8 m of wire and no overflow after 1.5
# minutes of global routing, where the stack against the north edge gave 5.8 m (run third-1).
set stack_place south
set east_end_min 50

# pad ring
# West and east rows are listed from south to north, north and south rows from west to east.
# Supply pads are named by kind, and a bar marks where a row's spare length goes.
set pad_rows(west) {
    adc_marker adc_data[0] adc_data[1] adc_data[2] adc_data[3] IOVDD IOVSS
    adc_data[4] adc_data[5] adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_clk
    adc_data[10] adc_data[11] adc_data[12] adc_data[13] adc_data[14] adc_data[15] IOVSS IOVDD
    adc_data[16] adc_data[17] adc_data[18] adc_data[19]
}
set pad_rows(east) {
    | host_ready out_data[0] out_data[1] out_data[2] IOVDD IOVSS
    out_data[3] out_data[4] out_data[5] out_data[6] out_data[7] host_clk out_clk out_valid
    out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] IOVSS IOVDD
    out_data[13] out_data[14] out_data[15] out_frame |
}
set pad_rows(north) {VDD VSS | rst_n test_mode core_clk VDD VSS scan_en irq | VDD VSS}
set pad_rows(south) {VDD VSS | spi_cs_n spi_sclk VDD VSS spi_mosi spi_miso | VDD VSS}

# power grid
# The two rings stand 5 um apart: the kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider
# than 5 um over a run of more than 50 um.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set strap_width 2.2
set strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 40.0
set template_strap_pitch 10.0

# scan
# Chains enter on adc_data[7:0] and leave on out_data[7:0]. A chain whose input pad feeds an
# engine's scan input in the RTL runs through that engine.
set scan_enable {pad scan_en}
set scan_inputs {}
set scan_outputs {}
for {set index 0} {$index < 8} {incr index} {
    lappend scan_inputs [list pad adc_data\[$index\]]
    lappend scan_outputs [list pad out_data\[$index\]]
}
set scan_row_height 37.8

# placement
set place_density 0.60
set propagated_clocks {adc_clk host_clk out_clk}
set pad_launch_ports {out_data[*] out_valid out_frame out_clk}
set link_select_buffer sg13g2_buf_16
set link_select_leaf sg13g2_buf_8
set link_select_group 7
# out_clk's own select takes a buffer of its own at its edge mux, which the ECO sizes or takes
# out to place the link's window (link_clock_delays and link_clock_muxes, flow/eco.tcl). On the
# kit's Liberty a buf_8 there gave the most even start on run tenth-2's chip (setup +0.062 ns,
# hold +0.002 ns at slow, against -0.055 and +0.119 ns without it).
set link_clock_port out_clk
set link_clock_delay sg13g2_buf_8
set link_data_ports {out_data[*] out_valid out_frame}
set link_clock_delays {none sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set link_clock_muxes {sg13g2_mux2_1 sg13g2_mux2_2}
set link_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set host_clock_root_buffer sg13g2_buf_16
set clock_gate_min_sinks 80
# Spare cells for metal-only changes, about 1% of the cells, in clusters spread over the rows
set spare_fraction 0.01
set spare_kinds {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_tie_fanout 8
# Four bits of a register share a tie cell (share_tie_cells in common.tcl)
set tie_share 4
set spare_clock u_engine_0/clk
set spare_clock_after_tree 1
# A spare flop further than this (um, Manhattan) from the nearest leaf with room moves to it.
set spare_clock_max_distance 100

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_diameter 60
set cts_buffer_distance 100
# The tree for clock gates and macros (51 sinks) clustered them over the whole die by default,
# and on global routes its nets ran up to 5.9 mm round the macro rows (run fifth-4).
set cts_macro_cluster_size 4
set cts_macro_cluster_diameter 60
# Every clock gate starts a tree, and the tree builder gives each tree's root net a
# double-spacing rule: 195 nets at the chip. In the record FIFO's block, at 0.90 to 0.98 cell
# density, its gated clock nets with that rule held 268 of the detailed route's 293 violations
# (run sixth-4), and the rules stopped an incremental global route with GRT-0183 (run sixth-2).
set cts_ndr none
set hold_margin 0.05
set engine_clock_tap sg13g2_buf_16
# In shift, spi_miso leaves on the falling core_clk edge through the SPI clock mux, which sat on
# a leaf of the tree 5.5 ns behind the pad, and missed the tester's strobe by 1.70 ns at global
# routing (run fifth-1). The mux's core_clk input takes a tap of its own too. So does the host
# clock mux's: beside the east pads, the tree builder clustered it with three of the record
# FIFO's clock gates 650 um away, and on global routes their net read 0.41 pF and 0.83 ns, which
# put the record FIFO's entries 1.1 ns behind their writers and 1,122 hold delay cells among
# them (run sixth-1).
set early_clock_pins {
    u_template.u_tpl_0.u_clock_gate.u_cell/CLK
    u_template.u_tpl_1.u_clock_gate.u_cell/CLK
    u_clock_reset.u_spi_clock_mux.u_cell/A1
    u_clock_reset.u_host_clock_mux.u_cell/A1
}
set early_clock_tap sg13g2_buf_8
set clock_pad_roots {core_clk sg13g2_buf_16}
set inverted_clock_group 8
set inverted_clock_buffer sg13g2_buf_8
set inverted_clock_inverter sg13g2_inv_4
# In shift, spi_miso missed the tester's strobe by 1.27 ns behind two small buffers (run
# third-2).
set shift_setup_repair 1
# Sign-off extracts the slow corner with maximum RC, which reads about 0.3 ns worse on the
# longest paths than the flow's placement and routing estimates.
set setup_margin 0.2

# routing
# The chip is sparse but its macro channels are narrow, so it keeps more of each layer than
# the engine does. With the engine's adjustments the template channel overflowed.
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.0}
set route_congestion_iterations 30
# With the channels and gaps of the floorplan above, global routing ends without overflow
# (26 rounds in the trial of the second pass). Should some remain, the detailed router is left
# to clear it, and its violations are reported.
set route_allow_congestion 1
# With the stack against the engines' south edge, global routing ends in 1.5 minutes, and
# setup and hold repair on its routes take the stage from -3.43 to -1.69 ns and from -0.98 to
# -0.24 ns in about six minutes (run third-1).
set route_repair_timing 1
# Legalizing the repair's buffers moves some of them across a band macro, and their nets then
# take the long way round, so the chip sizes once more on the legalized routes.
set route_resize_legalized 1
set antenna_diode sg13g2_antennanp
# Eight rounds took the third pass's detailed route from 29,526 violations to 132 (run
# third-2), and with the clock nets on the default rule the route reached none in round 7, at
# 1 to 3 minutes a round (run seventh-1). The chip stops after ten. The route after antenna
# repair starts from the finished one. In seventh-1 three of its rounds left 2 violations and
# 11 nets over the antenna ratio, so it takes eight rounds, and the repair is repeated up to
# three times. The database goes on with whatever violations are left, which sign-off then
# reports.
set route_end_iterations 10
set route_antenna_iterations 8
set route_antenna_rounds 3
set route_allow_violations 1
# Antenna repair after the detailed route costs a second, incremental route. Without it, 93 nets
# broke the antenna rule at sign-off (run third-2).
set route_antenna_repair 1
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Electrical repair, sizing and hold repair on the extracted layout, with the changed nets routed
# again. The stage first stopped in its detailed route with DRT-1010 (non-orthogonal wires read
# back after the extraction) and then with DRT-1231 on untouched tie nets of two band macros
# (run sixth-4); both are handled in the stage.
set eco_enabled 1
set eco_repair_design 1
# Each corner reads the extraction as sign-off does: capacitance 1.12 times the nominal at slow
# and 0.88 at fast. On the nominal extraction, run eighth-4's ECO read copy B's worst path at
# +0.037 ns after its route, where sign-off read -0.0008 ns; with the slow corner's capacitance
# and the same Liberty the same database read as sign-off does to the picosecond.
set eco_rc_scale {slow 1.12 fast 0.88}
# Margins inside the electrical limits, in percent. On the nominal extraction they had to
# cover the slow corner's 12% (run seventh-3: 28 slew and 20 capacitance misses at sign-off;
# eighth-1: capacitance 2 to 10% over on nets within their limit); they are now margins alone.
set eco_electrical_margin 5
set eco_setup_margin 0.2
# Repairs on the extraction before the resizer's own (eco_repairs.tcl)
set eco_routed_repairs 1
# Passes of clock buffer and data path sizing on the routed result (eco_routed_passes) are
# left off. The route took run ninth-2's copy B update from +0.030 to -0.098 ns, but on
# ninth-2's result a pass gained on the extraction and lost it again once the changed nets
# were routed (-0.099 to -0.102 ns), and on ninth-4 the first pass took setup from -0.230 to
# -0.309 ns on the ECO's view and from -0.039 to -0.130 ns on sign-off's.
set eco_routed_passes 0
set eco_slew_margin 10
# Capacitance within 10% of each limit: with 5%, run eleventh-2's ECO left a template macro
# output that its own last view read under 60.8 fF, and sign-off read 65.6 fF (limit 64).
set eco_cap_margin 10
# The SDC's fanout limit, which the ECO repairs without counting antenna diodes
# (repair_signal_fanout in eco_repairs.tcl)
set eco_max_fanout 8
set eco_drive_buffer sg13g2_buf_8
set eco_macro_buffer sg13g2_buf_4
# Clock pins over 150 ps at typical read about 1.1 times that at slow (run seventh-4: 777 and
# 864 ps), so 150 ps at slow leaves some margin.
set eco_clock_slew 0.15
set eco_clock_group 100
set eco_clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# core_clk's spread in shift must stay within 1.2 ns of the mean at every corner.
set eco_skew_clock core_clk
set eco_skew_target 1.0
set eco_skew_watch 0.3
# A delay cell gives about 0.25 ns at fast. Where the functional setup slack leaves 1 ns per
# cell the cells go in untimed; elsewhere they stay only if the functional setup slack, timed
# with them, keeps eco_setup_margin (insert_mode_hold_delays in flow/eco_repairs.tcl).
set eco_hold_delay_cell sg13g2_dlygate4sd3_1
set eco_hold_delay_fast 0.25
set eco_hold_delay_room 1.0
# The select leaves in front of the data pads' edge muxes take their sizes from the link step's
# timing (flow/eco.tcl, eco_link.tcl). Named by hand, the northern leaf's buf_16 brought its
# pads into line on run seventh-4's chip (0.07 ns late), and left them 0.07 ns early on
# eleventh-2's, once the host clock mux had moved to its pad.
# In shift, the SPI's registers take core_clk from a tap at the root, for spi_miso's strobe,
# and came 1.31 ns before the mean of core_clk's registers (limit 1.2, run eighth-2), with
# spi_miso 0.30 ns inside its strobe. Their tap becomes a delay cell, of about 0.2 ns more at
# slow. In func and bist the mux takes spi_sclk, and the tap times nothing.
set eco_driver_sizes {u_clock_reset.u_spi_clock_mux.u_cell/A1 sg13g2_dlygate4sd2_1}
# Single-load buffers on the paths within 0.05 ns of setup after the ECO's route are taken out
# when their load sits within 40 um and their endpoint keeps 0.1 ns of hold. On run ninth-5's
# final chip the six such buffers in copy B's update select tree took its worst endpoint from
# -0.039 to +0.077 ns (sign-off's inputs), and no hold path of any mode came within the worst
# dozen.
set eco_bypass_margin 0.05
set eco_bypass_reach 40
set eco_bypass_hold_room 0.1
