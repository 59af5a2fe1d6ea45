# Global routing, repair on routed parasitics and antenna diodes
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set ::clock_tree_built 1
load_checkpoint $build/7_cts.odb
set_propagated_clock [all_clocks]
apply_dont_use
free_scan_enable
ignore_link_outputs

# Diodes at the macros' edges
# Neither the engine's abstract nor the SRAMs' views let the router's check count the metal and
# gates inside the macro in full, so a net across a macro's edge can break the rule in the GDS
# while check_antennas passes. A diode or a driver protects a gate only from the metal layer that
# joins it, so a diode beside the far end of such a net does not protect the gate behind the pin.
# Each input pin of an engine or an SRAM therefore gets a diode beside the pin, placed at the
# macro's edge nearest to the pin, and each gate that such a macro drives gets one beside its cell.
# Legalization then moves each diode to the nearest free site outside the macro's halo.
proc place_beside_pin {diode macro pin_box} {
    set outline [$macro getBBox]
    set master [$diode getMaster]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [list \
        west [expr {$x - [$outline xMin]}] east [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    set side west
    set nearest [dict get $gaps west]
    dict for {edge gap} $gaps {
        if {$gap < $nearest} {
            set side $edge
            set nearest $gap
        }
    }
    switch $side {
        west {set location [list [expr {[$outline xMin] - [$master getWidth]}] $y]}
        east {set location [list [$outline xMax] $y]}
        south {set location [list $x [expr {[$outline yMin] - [$master getHeight]}]]}
        north {set location [list $x [$outline yMax]]}
    }
    $diode setLocation {*}$location
}

if {$level eq "chinook_acq"} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $antenna_diode]
    set pin_diodes 0
    set gate_diodes 0
    set diodes 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                set diode [odb::dbInst_create $block $diode_master antenna_macro_$diodes]
                incr diodes
                incr pin_diodes
                place_beside_pin $diode $inst [$iterm getBBox]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
            } elseif {[$iterm isOutputSignal]} {
                set protected {}
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || [[$cell getMaster] isBlock] || ![$other isInputSignal]} continue
                    if {[[$cell getMaster] getName] eq $antenna_diode || $cell in $protected} continue
                    lappend protected $cell
                    set diode [odb::dbInst_create $block $diode_master antenna_macro_$diodes]
                    incr diodes
                    incr gate_diodes
                    set box [$cell getBBox]
                    $diode setLocation [$box xMax] [$box yMin]
                    $diode setPlacementStatus PLACED
                    [$diode findITerm A] connect $net
                }
            }
        }
    }
    puts "macro edge diodes: $pin_diodes beside macro input pins, $gate_diodes beside gates that macros drive"
    global_connect
    detailed_placement
}

# Congestion
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers
set congestion_flags {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
    set congestion_flags -allow_congestion
}
set_congestion_report congestion.rpt
global_route -congestion_iterations $route_congestion_iterations {*}$congestion_flags -verbose
if {[congestion_overflows] > 0} {
    error "global routing left [congestion_overflows] overflows, see $congestion_report"
}
# The incremental routes below report into a file of their own.
set_congestion_report congestion_incremental.rpt

# The router of this kit's OpenROAD can stop an incremental route with GRT-0183 (heap underflow
# in 3D maze routing) on a net that an incremental window has left without a way out; run
# sixth-2 stopped so on a tie net after legalization. The nets are then routed again in full.
proc end_incremental_route {args} {
    if {[catch {global_route -end_incremental {*}$args} message]} {
        if {![string match *GRT-0183* $message]} {
            error $message
        }
        puts "incremental global route stopped ($message), routing every net again"
        global_route -congestion_iterations $::route_congestion_iterations {*}$args
    }
}

# Repair on routed estimates
# Each move of the repair reroutes globally. A level that sets route_repair_timing to 0 keeps
# only the electrical repair here and leaves timing to the clock tree stage's repair on
# placement estimates and to the ECO on the extracted layout.
estimate_parasitics -global_routing
repair_design
if {![info exists route_repair_timing] || $route_repair_timing} {
    repair_timing -setup -setup_margin $setup_margin -max_passes 4 -sequence unbuffer,sizeup,swap,buffer,split
    # Removing buffers joins nets whose global routes then lie in pieces (GRT-0267), so they
    # are routed again at once. On the chip, with the macros' diodes in place, the incremental
    # route after taking out 104 such cells stopped twice with GRT-0228 (an edge's usage counted
    # below zero, read as 65534; runs seventeenth-1 and seventeenth-2), so there the cells are
    # taken out with no incremental window open and every net is routed again in full.
    if {$level eq "chinook_acq"} {
        remove_rebuffer_chains
        global_route -congestion_iterations $route_congestion_iterations {*}$congestion_flags
    } else {
        global_route -start_incremental
        remove_rebuffer_chains
        end_incremental_route {*}$congestion_flags
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
}

# Legalization
# Legalizing the repair's buffers moved some of them up to 250 um, across a band macro. It runs
# inside the incremental window so that their nets are routed again. A move made outside it
# leaves the guides at the old pin, and the detailed router then runs the net over the macro.
global_route -start_incremental
detailed_placement
end_incremental_route {*}$congestion_flags

# Sizing on the legalized routes
# Nets whose buffers moved now take the longer way round, so a level may size again on their
# new routes, without new buffers that legalization would move once more.
if {[info exists route_resize_legalized] && $route_resize_legalized} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -max_passes 2 -sequence sizeup,swap
    global_route -start_incremental
    detailed_placement
    end_incremental_route {*}$congestion_flags
}
check_placement -verbose

# Antennas
# Antenna repair's own routing can stop with GRT-0229 (an edge's usage counted below zero, read
# as 65535; run seventh-2 in its fifth round) or with GRT-0232 where the routes it starts from
# are congested (run seventh-4). The nets are then routed again in full and the repair goes on
# from there. Should it stop a second time, the nets are routed once more and the antennas are
# left to the detailed route's repair.
proc antenna_repair_stopped {message} {
    if {![string match *GRT-0229* $message] && ![string match *GRT-0232* $message]} {
        error $message
    }
    puts "antenna repair stopped ($message), routing every net again"
    global_route -congestion_iterations $::route_congestion_iterations {*}$::congestion_flags
}
if {[catch {repair_antennas $antenna_diode -iterations 5 -ratio_margin 30} message]} {
    antenna_repair_stopped $message
    if {[catch {repair_antennas $antenna_diode -iterations 5 -ratio_margin 30} message]} {
        antenna_repair_stopped $message
    }
}
check_placement -verbose
global_connect
check_supply_pins

# Overflow at the end
# The incremental routes after the repairs can leave an overflow that the full route had
# cleared: in run tenth-2 one unit at a gcell of capacity 0 at the corner of a band macro, where
# a BIST data net meets its 64 pins along the macro's edge. Where an incremental route reported
# one, every net is routed again in full, and an overflow left after that stops the stage.
#
# One kind is passed on to the detailed route, and named (overflows_beside_macro_pins in
# common.tcl).

if {[congestion_overflows] > 0} {
    puts "global routing: [congestion_overflows] overflows after an incremental route ($congestion_report), routing every net again"
    set_congestion_report congestion_final.rpt
    global_route -congestion_iterations $route_congestion_iterations {*}$congestion_flags
    if {[congestion_overflows] > 0} {
        lassign [overflows_beside_macro_pins $congestion_report] other passed
        if {$other > 0} {
            error "global routing left [congestion_overflows] overflows, $other of them away from a macro pin of their net, see $congestion_report"
        }
        puts "global routing: [congestion_overflows] units of overflow, each in a gcell of capacity 0 beside a macro pin of its net ([join $passed {, }]), passed on to the detailed route; see $congestion_report"
    } else {
        puts "global routing: no overflow"
    }
} else {
    puts "global routing: no overflow"
}

write_checkpoint $build/8_global_route.odb
# The guides are written for reading only; the detailed router takes them from the database.
if {[catch {write_guides $build/8_global_route.guide} message]} {
    puts "no guide file: $message"
}

# Slack on the routes as they stand. Antenna repair that places jumpers can leave the router
# without routes to estimate from (EST-0005); the report then says so and gives the placement
# estimate instead.
set estimate global_routing
if {[catch {estimate_parasitics -global_routing} message]} {
    set estimate placement
    estimate_parasitics -placement
}
set channel [open $reports/global_route_slack.rpt w]
puts $channel "parasitics from the $estimate estimate"
close $channel
report_worst_slack -max >> $reports/global_route_slack.rpt
report_worst_slack -min >> $reports/global_route_slack.rpt
report_tns >> $reports/global_route_slack.rpt
puts [exec cat $reports/global_route_slack.rpt]
