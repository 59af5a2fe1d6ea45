# Setup repair, detailed placement, and the placement report and picture
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
load_checkpoint $build/5_global_place.odb
apply_dont_use
propagate_interface_clocks
free_scan_enable
ignore_link_outputs

estimate_parasitics -placement
# Cloning is left out, since a clone of a test clock mux would not carry the arc that the
# constraints disable on the original.
repair_timing -setup -setup_margin 0.0 -max_passes 4 -sequence unbuffer,sizeup,swap,buffer,split
remove_rebuffer_chains

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
check_macro_placement

# Timing is judged afterwards, one mode and one corner per session.
estimate_parasitics -placement
check_constrained

set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set channel [open $reports/place.rpt w]
puts $channel [format "%-32s %s" level $level]
puts $channel [format "%-32s %d" "standard cells" $cells]
puts $channel [format "%-32s %.0f um2" "standard cell area" $cell_area]
puts $channel [format "%-32s %.0f um2" "macro and block area" $macro_area]
puts $channel [format "%-32s %.0f um2" "core area" $core_area]
puts $channel [format "%-32s %.1f %%" utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# The plan's utilisation counts the engines by their own cells, not by their outline.
if {$level eq "chinook_acq"} {
    set engine_area 0.0
    set engine_cells [exec cat $::env(ENGINE_VIEWS)/fit_engine_cell_area.txt]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fit_engine"} {
            set master [$inst getMaster]
            set engine_area [expr {$engine_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit - $engine_cells}]
        }
    }
    puts $channel [format "%-32s %.1f %%" "utilisation, engines by cells" \
        [expr {100 * ($cell_area + $macro_area - $engine_area) / $core_area}]]
}
close $channel
puts [exec cat $reports/place.rpt]

write_checkpoint $build/6_place.odb
write_def $build/6_place.def
exec klayout -b -r $::env(FLOW_DIR)/layout_image.py -rd def_file=$build/6_place.def \
    -rd image=$reports/place.png -rd lefs=[join [lmap lef $lef_files {file normalize $lef}]] >@ stdout 2>@ stderr
