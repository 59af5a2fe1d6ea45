# Abstract and timing views of the routed engine, one view per session
source $::env(FLOW_DIR)/common.tcl
set view $::env(VIEW)
set views $::env(ENGINE_VIEWS)
file mkdir $views

# A driving cell on the inputs would be counted into every arc of the timing model,
# so the views are written without one.
rename set_driving_cell ::flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_checkpoint $build/final.odb
rename set_driving_cell {}
rename ::flow_set_driving_cell set_driving_cell

# The chip sizes its core from the engines' cell area and balances its scan chains with the
# engines' flops, neither of which the abstract carries.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/fit_engine.lef
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    set channel [open $views/fit_engine_cell_area.txt w]
    puts $channel [format %.0f $cell_area]
    close $channel
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    set channel [open $views/fit_engine_scan.txt w]
    puts $channel "$flops [llength [get_ports scan_in*]]"
    close $channel
} else {
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef
    write_timing_model -library_name fit_engine_$view $views/fit_engine_$view.lib
}
