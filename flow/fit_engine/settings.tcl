# fit_engine settings by stage

# synthesis
set clock_period_ns 8.5106
set keep_modules {}

# floorplan
set die_height 810
set target_density 0.65
set core_margin_x 4.8
set core_margin_y 7.56
set pin_layers {Metal3 Metal4}
set template_pin_span {305 505}

# power grid
set strap_pitch 50.4
set strap_width 2.2

# scan
set scan_enable {port scan_en}
set scan_inputs {{port scan_in[0]} {port scan_in[1]}}
set scan_outputs {{port scan_out[0]} {port scan_out[1]}}
set scan_row_height 37.8

# placement
set place_density 0.70
# One cluster of spare cells, repeated over the core for about 1% of the cells. Liberty's
# fanout limit of 8 also binds the tie cells.
set spare_fraction 0.01
set spare_kinds {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_tie_fanout 8
set spare_clock clk

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.05
# Sign-off extracts the slow corner with maximum RC, which reads about 0.3 ns worse on the
# longest paths than the flow's placement and routing estimates.
set setup_margin 0.2

# routing
# Metal2 is kept free for pin access, which halves detailed routing time on this kit.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 100
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_setup_margin 0.2
