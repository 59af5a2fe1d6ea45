# fit_engine floorplan: block outline, rows, tracks and pins
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fit_engine/settings.tcl

read_verilog $build/1_synth.v
link_design fit_engine
set_parasitic_rc
read_constraints

# Outline
# The height is the middle band's, less its corridors. The width gives the target density
# to the cells as they will be after the scan flops are swapped in.
set cell_area 0.0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    if {[regexp {^sg13g2_(df\w+)$} $master -> flop]} {
        set area [get_property [lindex [get_lib_cells */sg13g2_s$flop] 0] area]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_width [expr {$cell_area / ($target_density * $core_height)}]
set die_width [expr {10 * ceil(($core_width + 2 * $core_margin_x) / 10)}]
puts [format "fit_engine outline %.0f x %.0f um for %.0f um2 of cells" $die_width $die_height $cell_area]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $::env(FLOW_DIR)/tracks.tcl

remove_synthesis_buffers
split_tie_cells

# Pins
# Windows, ions, records, clock and control use the north edge, with the clock in the
# middle. The template pins face the template stack, which lies east of engine 0 and west of
# the mirrored engine 1.
set template_pins {}
set north_pins {}
foreach port [get_ports *] {
    if {[string match tpl_* [get_name $port]]} {
        lappend template_pins [get_name $port]
    } elseif {[get_name $port] ne "clk"} {
        lappend north_pins [get_name $port]
    }
}
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - 5}]-[expr {$middle + 5}]
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $template_pins -region right:[join $template_pin_span -]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 0.96

check_constrained
write_checkpoint $build/2_floorplan.odb
