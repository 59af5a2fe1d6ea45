# Timing ECO on the routed database: sizing against extracted parasitics, then rerouting of
# the nets that the changes touched
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set ::clock_tree_built 1
load_checkpoint $build/9_route.odb
set_propagated_clock [all_clocks]
apply_dont_use
free_scan_enable
ignore_link_outputs
set block [ord::get_db_block]

# Extracted parasitics
# The slow corner takes the extraction scaled up and the fast corner scaled down, as sign-off
# extracts them with maximum and minimum RC.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $build/eco_before.spef
}
report_worst_slack -max > $reports/eco_slack.rpt
report_worst_slack -min >> $reports/eco_slack.rpt
report_tns >> $reports/eco_slack.rpt

# A routed block that already meets timing on its extraction is passed on as it is, and so is
# one whose level turns the ECO off.
if {[info exists eco_enabled] && !$eco_enabled} {
    puts "eco: turned off for this level, nothing to change"
    file copy -force $build/9_route.odb $build/10_eco.odb
    file mtime $build/10_eco.odb [clock seconds]
    exit
}
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
    puts "eco: timing met on the extraction, nothing to change"
    file copy -force $build/9_route.odb $build/10_eco.odb
    file mtime $build/10_eco.odb [clock seconds]
    exit
}

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}$location]
}

# Sizing
# Only sizing and pin swaps are used, so that no net is added and the changed nets stay few.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 4 -sequence sizeup,swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
detailed_placement
check_placement -verbose

# Nets to reroute
# Every net on a cell that was resized, swapped, added or moved loses its wires, and the
# router takes it again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
puts "eco: [dict size $touched] nets to reroute"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

filler_placement $filler_cells
global_connect
check_supply_pins
set end_iteration 64
if {[info exists route_end_iterations]} {
    set end_iteration $route_end_iterations
}
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $end_iteration -or_seed 1 -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

set violations [detailed_route_num_drvs]
puts "eco route violations: $violations"
write_checkpoint $build/10_eco.odb
if {$violations > 0} {
    if {[info exists route_allow_violations] && $route_allow_violations} {
        puts "the ECO route left $violations violations, see $reports/eco_drc.rpt; the level allows it"
    } else {
        error "the ECO route left $violations violations, see $reports/eco_drc.rpt"
    }
}
