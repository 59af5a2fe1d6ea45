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
