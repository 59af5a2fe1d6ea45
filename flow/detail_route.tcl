# Filler cells, then detailed routing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set ::clock_tree_built 1
load_checkpoint $build/8_global_route.odb
set_propagated_clock [all_clocks]

# Filler cells go in before routing, so that the router sees their rails. Decap cells are
# left out, since they break Metal1 spacing beside some cells of this kit.
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supply_pins

# A level that lets global routing end with congestion also lets the detailed router start
# from it. Antenna repair reroutes without that allowance and marks the guides that it leaves
# over capacity, and the detailed router refuses marked guides (DRT-0352), so they are written
# again unmarked.
if {[info exists route_allow_congestion] && $route_allow_congestion} {
    set marked 0
    foreach net [[ord::get_db_block] getNets] {
        set guides {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                set guides [$net getGuides]
                break
            }
        }
        foreach guide $guides {
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            if {[$guide isCongested]} {
                incr marked
            }
            odb::dbGuide_destroy $guide
        }
    }
    puts "guides written again without the congestion mark: $marked"
}

set_routing_layers -signal $signal_layers -clock $signal_layers
set end_iteration 64
if {[info exists route_end_iterations]} {
    set end_iteration $route_end_iterations
}
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $end_iteration -or_seed 1 -verbose 1

# Antennas left by the router
# Diodes go beside the gates that the detailed wires break, and the router mends their nets.
# A level that sets route_antenna_repair to 0 only reports them, since the repair costs a second
# detailed route. A level may repeat the repair while nets break the rule (route_antenna_rounds).
check_antennas -report_file $reports/route_antenna.rpt
set antenna_repair [expr {![info exists route_antenna_repair] || $route_antenna_repair}]
set antenna_rounds [expr {[info exists route_antenna_rounds] ? $route_antenna_rounds : 1}]
# The route after the diodes starts from the finished one, and a level may give it fewer
# rounds.
set antenna_end_iteration $end_iteration
if {[info exists route_antenna_iterations]} {
    set antenna_end_iteration $route_antenna_iterations
}
for {set round 0} {$antenna_repair && $round < $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 30
    detailed_placement
    filler_placement $filler_cells
    check_placement -verbose
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $antenna_end_iteration -or_seed 1 -verbose 1
    check_antennas -report_file $reports/route_antenna.rpt
}

# A route that leaves violations stops the flow here.
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
write_checkpoint $build/9_route.odb
if {$violations > 0} {
    if {[info exists route_allow_violations] && $route_allow_violations} {
        puts "detailed routing left $violations violations, see $reports/route_drc.rpt; the level allows it"
    } else {
        error "detailed routing left $violations violations, see $reports/route_drc.rpt"
    }
}
