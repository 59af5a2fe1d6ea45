# Electrical and timing ECO on the routed database against its extraction, then rerouting of
# the nets that the changes touched
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/eco_repairs.tcl
set ::clock_tree_built 1
load_checkpoint $build/9_route.odb
set_propagated_clock [all_clocks]
apply_dont_use
free_scan_enable
ignore_link_outputs
set block [ord::get_db_block]

# Extracted parasitics
# One nominal extraction, which each corner reads as sign-off does where the level sets
# eco_rc_scale (corner_spef in eco_repairs.tcl); else both corners read it as it is.
#
# The extraction writes every net's wire again as connected paths and drops the router's
# patches. The detailed router of this kit's OpenROAD misreads such paths: a turn on one layer
# into a pin end with an extension becomes one diagonal segment (DRT-1010), and a path that
# climbs and then falls through vias is put on the wrong layer. Each wire is therefore copied
# as the router wrote it and put back once the extraction is written out.
proc extract_keeping_wires {spef} {
    set stored_wires {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set copy [odb::dbWire_create $::block]
        $copy append $wire
        lappend stored_wires $net $copy
    }
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    write_spef $spef
    write_corner_spefs $spef
    foreach {net copy} $stored_wires {
        $copy attach $net
    }
}
define_process_corner -ext_model_index 0 nominal
extract_keeping_wires $build/eco_before.spef

# Test modes, each in a session of its own on the same extraction, while this one goes on:
# hold at fast in every test mode, and the late registers at slow in the modes that bound a
# clock's spread
set routed_repairs [expr {[info exists eco_routed_repairs] && $eco_routed_repairs}]
set mode_jobs {}
set hold_modes {}
set skew_modes {}
if {$routed_repairs && [info exists ::env(SDC_TEST_MODES)]} {
    foreach sdc $::env(SDC_TEST_MODES) {
        set mode [lindex [split [file tail $sdc] .] end-1]
        lappend hold_modes $mode
        set corners_of_mode fast
        if {$mode eq "shift"} {
            lappend corners_of_mode slow
            lappend skew_modes $mode
        }
        foreach corner $corners_of_mode {
            file delete -force $build/eco_hold_$mode.txt $build/eco_late_$mode.txt
            lappend mode_jobs [exec env SDC=$sdc MODE=$mode CORNER=$corner THREADS=2 openroad -no_init \
                -no_splash -exit -threads 2 $::env(FLOW_DIR)/eco_modes.tcl >& $build/logs/10_eco_${mode}_$corner.log &]
        }
        set mode_sdc($mode) $sdc
    }
}
# Tcl does not reap the sessions it starts, so one that has ended stays as a zombie.
proc wait_for_jobs {jobs} {
    foreach job $jobs {
        while {![catch {open /proc/$job/stat} channel]} {
            set state [lindex [read $channel] 2]
            close $channel
            if {$state eq "Z"} break
            after 2000
        }
    }
}
read_corner_parasitics $build/eco_before.spef
proc report_eco_timing {title mode} {
    set file [open $::reports/eco_slack.rpt $mode]
    puts $file "$title"
    puts $file "worst slack max [format %.3f [worst_slack -max]]"
    puts $file "worst slack min [format %.3f [worst_slack -min]]"
    puts $file "tns max [format %.3f [total_negative_slack -max]]"
    puts $file "max slew violations [sta::max_slew_violation_count]"
    puts $file "max capacitance violations [sta::max_capacitance_violation_count]"
    close $file
}
report_eco_timing "before the ECO" w
# A level may repair slew and capacitance limits in the ECO too (eco_repair_design).
set repair_electrical [expr {[info exists eco_repair_design] && $eco_repair_design}]
set electrical 0
if {$repair_electrical} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# A routed block that already meets timing on its extraction is passed on as it is, and so is
# one whose level turns the ECO off.
if {[info exists eco_enabled] && !$eco_enabled} {
    puts "eco: turned off for this level, nothing to change"
    file copy -force $build/9_route.odb $build/10_eco.odb
    file mtime $build/10_eco.odb [clock seconds]
    exit
}
if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $electrical == 0} {
    puts "eco: timing and electrical limits met on the extraction, nothing to change"
    file copy -force $build/9_route.odb $build/10_eco.odb
    file mtime $build/10_eco.odb [clock seconds]
    exit
}

# Cells as they stand
# A cell is kept with its master, place, orientation and the net on each pin, so that pin
# swaps and the loads that a new buffer takes over count as changes too. The first four
# fields are the cell's own (eco_cell_fields); the rest are its pins' nets, in the master's
# order.
set eco_cell_fields 4
proc cell_state {inst} {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $state
}
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Electrical repair and sizing
# Setup is mended by sizing and pin swaps only, so that the changed nets stay few. The
# electrical repair and the hold repair add buffers, and their new nets are routed with the
# changed ones.
#
# Global routes of the changes
# On a routed database the global router takes every net's wires as obstructions of their own
# tracks, and reroutes the changed nets around them. In run thirteenth-2's ECO that took
# u_tpl_1's collar leaf clock net around engine 0 and up to the copy A band (guides of 4,522 um
# against 1,987 before, 0.683 pF against 0.312) and the level-5 core_clk net above the
# u_reg_file.tpl_row leaves from 2,520 to 5,378 um, from which came the spread in shift and the
# shift hold misses of 0.5 ns at the template row bits. Without the first route's layer
# adjustments (route_adjustments, which the database keeps), trial fourteenth-0 routed that
# level-5 net at 5,443 um, while a session that loaded thirteenth-2's ECO result and moved the
# drivers of its 634 changed nets routed it at 2,664 to 2,858 um. The wires are therefore set
# aside while the global router starts and routes the changes, and put back on every net that
# keeps its route before the detailed route (eco_route_start, restore_wires); the detailed
# route then meets the real wires. The adjustments stay off, as the router sees no other net.
proc eco_route_start {} {
    set ::stashed_wires {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set copy [odb::dbWire_create $::block]
        $copy append $wire
        odb::dbWire_destroy $wire
        dict set ::stashed_wires [$net getName] $copy
    }
    global_route -start_incremental
}
# A net that is routed again loses the wire that was set aside for it.
proc drop_stashed_wire {name} {
    if {[info exists ::stashed_wires] && [dict exists $::stashed_wires $name]} {
        odb::dbWire_destroy [dict get $::stashed_wires $name]
        dict unset ::stashed_wires $name
    }
}
proc restore_wires {} {
    set restored 0
    set dropped 0
    dict for {name copy} $::stashed_wires {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} {
            $copy attach $net
            incr restored
        } else {
            odb::dbWire_destroy $copy
            incr dropped
        }
    }
    set ::stashed_wires {}
    puts "eco: wires of $restored nets put back, $dropped left out"
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
}
eco_route_start

# Repairs judged on the extraction (eco_repairs.tcl), before the resizer's estimates replace it
if {$routed_repairs} {
    apply_level_sizes
    repair_routed_electrical $eco_slew_margin $eco_cap_margin 2.5074 0.5952 $eco_drive_buffer $eco_macro_buffer
    split_slow_clock_nets $eco_clock_slew $eco_drive_buffer [lindex $eco_clock_sizes end] $eco_clock_group
    wait_for_jobs $mode_jobs
    foreach mode $skew_modes {
        if {![file exists $build/eco_late_$mode.txt]} {
            error "the $mode session wrote no late registers, see $build/logs/10_eco_${mode}_slow.log"
        }
        advance_late_clocks $build/eco_late_$mode.txt $eco_clock_sizes $eco_setup_margin $eco_clock_slew 40
    }
    # Each sizing moves the worst paths, so clock and data path sizing take two turns (a second
    # gained 0.042 ns on seventh-4's chip).
    foreach turn {1 2} {
        size_clock_buffers $eco_clock_sizes $eco_setup_margin $eco_clock_slew 8
        size_data_path_cells $eco_setup_margin 6
    }
    foreach mode $hold_modes {
        if {![file exists $build/eco_hold_$mode.txt]} {
            error "the $mode session wrote no hold list, see $build/logs/10_eco_${mode}_fast.log"
        }
    }
    insert_mode_hold_delays $hold_modes $eco_hold_delay_cell $eco_hold_delay_fast $eco_hold_delay_room
    report_eco_timing "after the repairs on the extraction" a
}

# The nets that the repairs change are estimated from their placement, which needs the
# placement estimate loaded once, and the extraction is then read again over it. Without an
# estimate the resizer falls back to wire load models (EST-0027), and the kit's libraries name
# no default one, so a changed net would carry no wire at all. The global-route estimate can't
# serve, because the routes rebuilt from the stored guides miss pins (RSZ-0074).
estimate_parasitics -placement
read_corner_parasitics $build/eco_before.spef
# Sign-off extracts the slow corner with the capacitance 1.12 times the nominal, so a level
# that reads the nominal extraction may repair slew and capacitance with a margin
# (eco_electrical_margin, in percent).
# A level that sets eco_max_fanout (the limit of its SDC and of the kit's Liberty) has the
# fanout repaired without the antenna diodes, which sign-off does not count: the resizer's
# fanout buffers are taken out again and repair_signal_fanout (eco_repairs.tcl) buffers the
# nets whose other loads exceed the limit. The Liberty's default_max_fanout of 8 holds the
# resizer to 8 whatever the SDC says.
if {$repair_electrical} {
    set margin [expr {[info exists eco_electrical_margin] ? $eco_electrical_margin : 0}]
    set cells_before_resizer {}
    foreach inst [$block getInsts] {
        dict set cells_before_resizer [$inst getName] 1
    }
    repair_design -slew_margin $margin -cap_margin $margin
    if {[info exists eco_max_fanout]} {
        puts "eco: [take_out_fanout_buffers $cells_before_resizer] fanout buffers of the resizer taken out"
        puts "eco: [repair_signal_fanout $eco_max_fanout $eco_drive_buffer $antenna_diode] buffers for fanout"
    }
}
# After the repairs on the extraction the resizer's setup repair is left out: it judges the
# nets it touches on placement estimates, and on run eighth-1 it took setup on the extraction
# from -0.026 to -0.041 ns. On the extraction alone its pin swaps leave the swapped pins
# without their extracted wires: in run eighth-3 they read +0.201 ns before the route and
# +0.047 ns after it, where eighth-2 without them went from +0.111 to +0.089 ns.
if {!$routed_repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 4 -sequence sizeup,swap
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

set end_iteration 64
if {[info exists route_end_iterations]} {
    set end_iteration $route_end_iterations
}
# The router can stop an ECO route with DRT-1231 (a pin without an access point) on a net that
# the ECO did not touch, whose wires it read from the database: on run sixth-4's chip, the tie
# nets of two band macros' A_WEN pins in the third round. The router keeps its own copy of the
# design from one detailed_route to the next in a session, and a route that stopped leaves its
# state there: in run seventeenth-3 each of three retries in the same session counted the 1,945
# markers of the stopped route on top of its own and stopped again at another pin of the same
# macro. The stage therefore lists the pins in
# eco_access_pins.txt beside its checkpoints and stops; the Makefile starts it again, and every
# route of the new session first takes the wires off each net that has a pin of that macro
# within eco_access_reach of a listed pin.
set eco_access_file $build/eco_access_pins.txt
set eco_access_reach 40.0
proc eco_access_nets {} {
    set nets {}
    if {![file exists $::eco_access_file]} {
        return $nets
    }
    set unit [$::block getDbUnitsPerMicron]
    set reach [expr {$::eco_access_reach * $unit}]
    set channel [open $::eco_access_file]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: $::eco_access_file lists $pin, whose cell is not in the database"
        }
        set listed [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$listed eq "NULL"} {
            error "eco: $::eco_access_file lists $pin, which is not a pin of its cell"
        }
        set box [$listed getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set other [$iterm getBBox]
            if {abs(([$other xMin] + [$other xMax]) / 2 - $x) <= $reach
                    && abs(([$other yMin] + [$other yMax]) / 2 - $y) <= $reach} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}
proc eco_detailed_route {end_iteration} {
    set log $::build/logs/10_eco.log
    set start [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter $end_iteration \
            -or_seed 1 -verbose 1} message]} {
        return
    }
    if {![string match *DRT-1231* $message] || ![file exists $log]} {
        error $message
    }
    set channel [open $log]
    seek $channel $start
    set text [read $channel]
    close $channel
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        error $message
    }
    set channel [open $::eco_access_file a]
    puts $channel [join $pins "\n"]
    close $channel
    error "eco: DRT-1231 at [join $pins {, }], listed in $::eco_access_file for the stage's next session"
}

# Overflows that the detailed route may take: one unit beside a macro pin of its net, as in the
# global routing stage (overflows_beside_macro_pins), or one unit at a routing unit of no
# capacity that holds a pin of the net itself, where the pin is reached inside the unit. With
# the wires set aside, trial fourteenth-1's repairs on the route put a delay cell's net at such a
# unit beside the template stack (1375.2, 1353.6 um; capacity 0, usage 1).
proc eco_overflows_passed {report} {
    lassign [overflows_beside_macro_pins $report] other passed
    if {$other == 0} {
        return [list 0 $passed]
    }
    set unit [$::block getDbUnitsPerMicron]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set other 0
    set passed {}
    foreach {match net capacity usage x1 y1 x2 y2} [regexp -all -inline \
            {srcs: net:(\S+)\s+comment: capacity:(\d+) usage:(\d+) overflow:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        set taken 0
        set db_net [$::block findNet $net]
        if {$capacity == 0 && $usage == 1 && $db_net ne "NULL"} {
            set reach [expr {$x2 - $x1}]
            foreach iterm [$db_net getITerms] {
                set box [$iterm getBBox]
                set margin [expr {[[[$iterm getInst] getMaster] isBlock] ? $reach : 0.0}]
                if {[$box xMax] / double($unit) >= $x1 - $margin && [$box xMin] / double($unit) <= $x2 + $margin
                        && [$box yMax] / double($unit) >= $y1 - $margin && [$box yMin] / double($unit) <= $y2 + $margin} {
                    set taken 1
                    lappend passed "$net at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    break
                }
            }
        }
        if {!$taken} {
            incr other
        }
    }
    return [list $other [lsort -unique $passed]]
}

# Sum of a net's guide lengths, each guide counted along its longer side, in um
proc guide_extent {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    return [expr {$length / double([$::block getDbUnitsPerMicron])}]
}

# The changed cells placed and their nets routed again, in each pass of the ECO
proc route_eco_changes {before} {
    # Legalization
    # Cells that the repairs left alone are held in place while the new and resized ones are
    # legalized, so that their nets keep the router's wires. Left free, legalization moved enough
    # of them on run sixth-4's chip to take the nets to reroute from 580 to 1,147.
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets to reroute
    # Every net on a cell that was added, resized or moved loses its wires, and the router
    # takes it again. On a cell that kept its master and place, only the pins whose net
    # changed count: the net that a pin left and the net that it joined are routed again, and
    # the cell's other nets keep their wires. Taken whole, a delay cell at one histogram
    # macro pin rerouted every net of the macro, and one at a register's data pin its clock
    # net: run twelfth-1's routed repairs rerouted 1,551 nets for 36 cells, and in trial
    # twelfth-0 the reroute of copy B's level-4 clock net clknet_4_14_0_u_copy_b.copy_clk
    # took it from 0.34 to 0.73 pF and core_clk's spread in shift to 1.443 ns.
    set touched {}
    set added 0
    set changed 0
    set fields $::eco_cell_fields
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [cell_state $inst]
        set pins_only 0
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] eq $now} {
            continue
        } else {
            incr changed
            set was [dict get $before $name]
            set pins_only [expr {[lrange $was 0 [expr {$fields - 1}]] eq [lrange $now 0 [expr {$fields - 1}]]}]
        }
        set index $fields
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$pins_only} {
                set old [lindex $was $index]
                incr index
                set new [expr {$net eq "NULL" ? "" : [$net getName]}]
                if {$old eq $new} continue
                if {$old ne ""} {
                    set left [$::block findNet $old]
                    if {$left ne "NULL" && ![$left isSpecial]} {
                        dict set touched $old $left
                    }
                }
            }
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    set access [eco_access_nets]
    dict for {name net} $access {
        dict set touched $name $net
    }
    puts "eco: $added cells added, $changed changed, [dict size $touched] nets to reroute, [dict size $access] of them at the pins in $::eco_access_file"
    set extent_before {}
    dict for {name net} $touched {
        dict set extent_before $name [guide_extent $net]
        drop_stashed_wire $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_congestion_report congestion_eco.rpt
    global_route -end_incremental -allow_congestion
    # Nets whose new guides reach much further than their old ones are listed, since a detour
    # of the global route sets the wire that the detailed route follows.
    set longer 0
    dict for {name net} $touched {
        set before [dict get $extent_before $name]
        set after [guide_extent $net]
        if {$before > 0 && $after > 1.5 * $before + 200.0} {
            puts [format "eco route: %s guides %.0f um, %.0f um before" $name $after $before]
            incr longer
        }
    }
    puts "eco route: $longer nets with guides over 1.5 times their old extent and 200 um"
    # An overflow that the ECO's route leaves stops the stage; the nets that it lists are
    # first routed once more on their own. One unit beside a macro pin of its net goes on to
    # the detailed route, as in the global routing stage: run twelfth-1's ECO stopped with
    # GRT-0116 on the tie net of u_hist_b_2's A_BIST_BM[0], which its global routing stage had
    # passed on.
    if {[congestion_overflows] > 0} {
        set channel [open $::congestion_report]
        set nets [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
        puts "eco: [congestion_overflows] overflows after the ECO's global route, routing [join $nets] again"
        file rename -force $::congestion_report $::reports/congestion_eco_first.rpt
        set_congestion_report congestion_eco.rpt
        global_route -start_incremental
        foreach name $nets {
            drop_stashed_wire [string range $name 4 end]
            set net [$::block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
        if {[congestion_overflows] > 0} {
            lassign [eco_overflows_passed $::congestion_report] other passed
            if {$other > 0} {
                error "eco: the ECO's global route left [congestion_overflows] overflows, $other of them away from a macro pin of their net, see $::congestion_report"
            }
            puts "eco: [congestion_overflows] units of overflow beside a macro pin of their net or in the unit of one of its own pins ([join $passed {, }]), passed on to the detailed route"
        }
    }

    restore_wires
    filler_placement $::filler_cells
    global_connect
    check_supply_pins
    eco_detailed_route $::end_iteration
    check_antennas -report_file $::reports/eco_antenna.rpt

    # Antennas left by the ECO route, repaired as after the first route
    set antenna_repair [expr {![info exists ::route_antenna_repair] || $::route_antenna_repair}]
    set antenna_rounds [expr {[info exists ::route_antenna_rounds] ? $::route_antenna_rounds : 1}]
    set antenna_end_iteration [expr {[info exists ::route_antenna_iterations] ? $::route_antenna_iterations : $::end_iteration}]
    for {set round 0} {$antenna_repair && $round < $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
        remove_fillers
        repair_antennas $::antenna_diode -iterations 1 -ratio_margin 30
        detailed_placement
        filler_placement $::filler_cells
        global_connect
        eco_detailed_route $antenna_end_iteration
        check_antennas -report_file $::reports/eco_antenna.rpt
    }
}

route_eco_changes $before

set violations [detailed_route_num_drvs]
puts "eco route violations: $violations"
write_checkpoint $build/10_eco.odb

# Extraction after the ECO
extract_keeping_wires $build/eco_after.spef
read_corner_parasitics $build/eco_after.spef
report_eco_timing "after the ECO" a

# Passes on the routed result
# The route moves the worst paths: in run ninth-2 setup stood at +0.030 ns on the extraction
# before the route and -0.098 ns after it, at one endpoint of copy B's update. A level may
# take further passes (eco_routed_passes) while setup lies below eco_routed_goal: clock buffers
# and data path cells are sized on the new extraction as before, and only the nets of the cells
# that change are routed again.
#
# The clock sizing moves registers in the test modes too: in run ninth-2 a copy B register came
# to 1.227 ns after core_clk's mean in shift (limit 1.2). Before each pass the shift session
# lists the late registers again on the routed result, and a pass also runs while one of them
# lies beyond the target; the late clocks are advanced first.
set routed_passes [expr {[info exists eco_routed_passes] ? $eco_routed_passes : 0}]
set routed_goal [expr {[info exists eco_routed_goal] ? $eco_routed_goal : 0.0}]
proc routed_late_registers {pass} {
    set excess 0.0
    foreach mode $::skew_modes {
        set file $::build/eco_late_$mode.txt
        file delete -force $file
        catch {exec env SDC=$::mode_sdc($mode) MODE=$mode CORNER=slow THREADS=2 ECO_DB=$::build/10_eco.odb \
            ECO_SPEF=$::build/eco_after.spef openroad -no_init -no_splash -exit -threads 2 \
            $::env(FLOW_DIR)/eco_modes.tcl >& $::build/logs/10_eco_${mode}_slow_pass$pass.log}
        if {![file exists $file]} {
            error "the $mode session wrote no late registers, see $::build/logs/10_eco_${mode}_slow_pass$pass.log"
        }
        set channel [open $file]
        foreach line [split [string trim [read $channel]] \n] {
            if {$line ne ""} {
                set excess [tcl::mathfunc::max $excess [lindex $line 1]]
            }
        }
        close $channel
    }
    puts [format "eco pass %d: late registers in the test modes by up to %.3f ns over the target" $pass $excess]
    return $excess
}
set late_excess 0.0
if {$routed_repairs && $routed_passes > 0} {
    set late_excess [routed_late_registers 1]
}
for {set pass 1} {$routed_repairs && $pass <= $routed_passes
        && ([worst_slack -max] < $routed_goal || $late_excess > 0)} {incr pass} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }
    eco_route_start
    set kept 0
    foreach mode $skew_modes {
        incr kept [advance_late_clocks $build/eco_late_$mode.txt $eco_clock_sizes $eco_setup_margin $eco_clock_slew 40]
    }
    incr kept [size_clock_buffers $eco_clock_sizes $eco_setup_margin $eco_clock_slew 8]
    incr kept [size_data_path_cells $eco_setup_margin 6]
    puts "eco pass $pass: $kept clock buffers and data path cells sized"
    if {$kept == 0} break
    route_eco_changes $before
    set violations [detailed_route_num_drvs]
    puts "eco pass $pass route violations: $violations"
    write_checkpoint $build/10_eco.odb
    extract_keeping_wires $build/eco_after.spef
    read_corner_parasitics $build/eco_after.spef
    report_eco_timing "after routed pass $pass" a
    if {$pass < $routed_passes} {
        set late_excess [routed_late_registers [expr {$pass + 1}]]
    }
}

# Last changes
# Single-load buffers on the paths still below eco_bypass_margin are taken out last
# (short_buffers in eco_repairs.tcl), so that the repairs above and their route stay as they
# were, and only the nets on the changed cells are routed again.
set short [expr {[info exists eco_bypass_margin]
    ? [short_buffers $eco_bypass_margin $eco_bypass_reach $eco_bypass_hold_room 200] : {}}]
puts "eco: [llength $short] single-load buffers to take out"
if {[llength $short] > 0} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }
    eco_route_start
    foreach inst $short {
        bypass_buffer $inst
    }
    route_eco_changes $before
    set violations [detailed_route_num_drvs]
    puts "eco last changes route violations: $violations"
    write_checkpoint $build/10_eco.odb
    extract_keeping_wires $build/eco_after.spef
    read_corner_parasitics $build/eco_after.spef
    report_eco_timing "after the last changes" a
}

# Electrical limits and hold on the route
# The hold repair and the route can leave a net over its limits after the repair on the first
# extraction: in the eleventh pass's first trial a buf_1 from placement drove 577 fF at slow
# (limit 300 fF) behind two buffers of the hold repair. The same repair runs once more on the
# routed result, by sizing alone, since the resizer inserts no buffer on parasitics read over
# its estimate (EST-0104); a macro input over its limit still gets its buffer beside the pin,
# placed by insert_buffer as the test modes' delay cells are. The hold repair also runs again, since the route moves hold as well:
# in that trial one scan path went from +0.008 ns after the repair to -0.095 ns at fast after
# the route. The cells that either changes are routed again. The placement estimate is taken
# again once the fillers are out, as before the first hold repair: the resizer refuses to work
# on parasitics that the database has changed under (EST-0104).
#
# The test modes' hold is listed again on the routed result too, each mode in a session of
# its own at fast, and gets delay cells as before the route: in run eleventh-2 a shift path
# from the SPI's command register to the template row register came to -0.091 ns at fast
# after the route, where the list before it had not named it.
# The late registers of the modes that bound a clock's spread are listed on the route too, and
# their clock buffers sized as before the route: in run thirteenth-2 the ECO's clock net split on
# u_tpl_1's collar clock left u_tpl_1.u_collar.access_a 1.455 ns after core_clk's mean in shift
# at slow (limit 1.2 ns), where the list before the route had not named it.
proc repairs_on_route {name prefix} {
    global build block hold_modes skew_modes mode_sdc hold_margin filler_cells violations
    global eco_slew_margin eco_cap_margin eco_drive_buffer eco_macro_buffer
    global eco_hold_delay_cell eco_hold_delay_fast eco_hold_delay_room
    global eco_clock_sizes eco_setup_margin eco_clock_slew
    set route_jobs {}
    foreach mode $hold_modes {
        file delete -force $build/eco_hold_$mode.txt
        lappend route_jobs [exec env SDC=$mode_sdc($mode) MODE=$mode CORNER=fast THREADS=2 \
            ECO_DB=$build/10_eco.odb ECO_SPEF=$build/eco_after.spef openroad -no_init -no_splash -exit -threads 2 \
            $::env(FLOW_DIR)/eco_modes.tcl >& $build/logs/10_eco_${mode}_fast_$name.log &]
    }
    foreach mode $skew_modes {
        file delete -force $build/eco_late_$mode.txt
        lappend route_jobs [exec env SDC=$mode_sdc($mode) MODE=$mode CORNER=slow THREADS=2 \
            ECO_DB=$build/10_eco.odb ECO_SPEF=$build/eco_after.spef openroad -no_init -no_splash -exit -threads 2 \
            $::env(FLOW_DIR)/eco_modes.tcl >& $build/logs/10_eco_${mode}_slow_$name.log &]
    }
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }
    eco_route_start
    estimate_parasitics -placement
    read_corner_parasitics $build/eco_after.spef
    set cells [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
    set changed [repair_routed_electrical $eco_slew_margin $eco_cap_margin 2.5074 0.5952 $eco_drive_buffer \
        $eco_macro_buffer 1 eco_${name}_macro]
    wait_for_jobs $route_jobs
    # The clock buffers are sized after the resizer's hold repair, which stops on parasitics
    # that a sizing has changed under it (EST-0104, in the first start of run thirteenth-4).
    foreach mode $skew_modes {
        if {![file exists $build/eco_late_$mode.txt]} {
            error "the $mode session on the $name wrote no late registers, see $build/logs/10_eco_${mode}_slow_$name.log"
        }
        incr changed [advance_late_clocks $build/eco_late_$mode.txt $eco_clock_sizes $eco_setup_margin $eco_clock_slew 40]
    }
    foreach mode $hold_modes {
        if {![file exists $build/eco_hold_$mode.txt]} {
            error "the $mode session on the route wrote no hold list, see $build/logs/10_eco_${mode}_fast_$name.log"
        }
    }
    insert_mode_hold_delays $hold_modes $eco_hold_delay_cell $eco_hold_delay_fast $eco_hold_delay_room $prefix
    set added [expr {[llength [$block getInsts]] - $cells}]
    puts "eco $name: $changed drivers sized or buffered and $added cells added"
    if {$changed + $added > 0} {
        route_eco_changes $before
        set violations [detailed_route_num_drvs]
        puts "eco route violations after the repairs on the $name: $violations"
        write_checkpoint $build/10_eco.odb
        extract_keeping_wires $build/eco_after.spef
        read_corner_parasitics $build/eco_after.spef
        report_eco_timing "after the repairs on the $name" a
    } else {
        global_route -end_incremental
        restore_wires
        filler_placement $filler_cells
        global_connect
    }
}
if {$routed_repairs} {
    repairs_on_route route eco_route_hold
}

# Host link window
# The output pads are about 0.67 ns slower rising than falling into their 10 pF, and the link's
# setup (data rising against out_clk falling) and hold (falling against rising) meet that from
# opposite sides, which leaves a window of about 0.06 to 0.10 ns per pad at slow. out_clk's
# select delay and edge mux place it, and the sizes of the select leaves in front of the data
# pads' edge muxes line the pads up: in run eleventh-2 the northern leaf's five pads and
# out_frame sat 0.07 ns early against the rest (setup +0.11 to +0.13 ns, hold -0.035 ns), where
# the pads of the other leaves met both by +0.016 to +0.07 ns. Each pair of link_clock_delays
# and link_clock_muxes is timed at slow on the routed result in a session of its own
# (eco_link.tcl), which also picks the data leaves' sizes from link_leaf_sizes; each pair is
# then timed at fast with those sizes. The pair whose least setup or hold margin is largest is
# kept, with its leaves, and the changed cells are routed again.
# The route of a changed leaf or clock cell moves the window again, since each leaf hangs on
# the select buffer's net, which is routed again with it: in trial thirteenth-0 the step kept
# a least margin of +0.0035 ns at slow, and after its route the link read -0.0326 ns, in the
# step's own timing and at sign-off alike. The step therefore runs again on its own routed
# result, up to three times in all (a level may set link_rounds), and ends when the timing of
# the routed result keeps the cells as they are.
proc link_session_result {pair corner} {
    set log $::build/logs/10_eco_link_[join $pair _]_$corner.log
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^link \S+ \S+ \S+ setup (\S+) hold (\S+)$} $text -> setup hold]
            || ![regexp -line {^link leaves(.*)$} $text -> leaves]} {
        error "eco: the link session for $pair at $corner printed no result, see $log"
    }
    return [list $setup $hold [string trim $leaves]]
}
set link_rounds_done 0
set link_changed 0
if {[info exists link_clock_delays] && [llength [link_clock_now]] > 0} {
    set pairs {}
    foreach delay $link_clock_delays {
        foreach mux $link_clock_muxes {
            lappend pairs [list $delay $mux]
        }
    }
    set rounds [expr {[info exists link_rounds] ? $link_rounds : 3}]
    set report [open $reports/eco_link.rpt w]
    for {set round 1} {$round <= $rounds} {incr round} {
        set routed_link [link_clock_now]
        set routed_leaves [link_leaves_now]
        foreach corner {slow fast} {
            for {set first 0} {$first < [llength $pairs]} {incr first 6} {
                set jobs {}
                foreach pair [lrange $pairs $first [expr {$first + 5}]] {
                    lassign $pair delay mux
                    set log $build/logs/10_eco_link_${delay}_${mux}_$corner.log
                    file delete -force $log
                    set leaves_env {}
                    if {$corner eq "fast"} {
                        set leaves_env [list LINK_LEAVES=[lindex [link_session_result $pair slow] 2]]
                    }
                    lappend jobs [exec env ECO_DB=$build/10_eco.odb ECO_SPEF=$build/eco_after.spef CORNER=$corner \
                        LINK_DELAY=$delay LINK_MUX=$mux {*}$leaves_env THREADS=1 openroad -no_init -no_splash -exit \
                        -threads 1 $::env(FLOW_DIR)/eco_link.tcl >& $log &]
                }
                wait_for_jobs $jobs
            }
        }
        set best {}
        set best_leaves {}
        set best_margin -1e9
        puts $report "round $round"
        foreach pair $pairs {
            set least 1e9
            foreach corner {slow fast} {
                lassign [link_session_result $pair $corner] setup hold leaves
                puts $report [format "%-16s %-14s %-5s setup %8.4f hold %8.4f  leaves %s" {*}$pair $corner $setup $hold $leaves]
                set least [expr {min($least, $setup, $hold)}]
            }
            if {$least > $best_margin + 0.001} {
                set best $pair
                set best_leaves $leaves
                set best_margin $least
            }
        }
        puts $report "kept: $best, leaves $best_leaves, least margin [format %.4f $best_margin] ns (as routed: $routed_link, leaves $routed_leaves)"
        puts "eco link round $round: host link cells $best, leaves $best_leaves, least margin [format %.4f $best_margin] ns, as routed $routed_link, leaves $routed_leaves"
        set link_rounds_done $round
        if {$best eq $routed_link && $best_leaves eq $routed_leaves} {
            puts $report "round $round keeps the routed cells"
            break
        }
        set link_changed 1
        remove_fillers
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [cell_state $inst]
        }
        eco_route_start
        set_link_leaves $best_leaves
        link_clock_cells {*}$best
        route_eco_changes $before
        set violations [detailed_route_num_drvs]
        puts "eco link cells route violations: $violations"
        write_checkpoint $build/10_eco.odb
        extract_keeping_wires $build/eco_after.spef
        read_corner_parasitics $build/eco_after.spef
        report_eco_timing "after the link cells, round $round" a
        if {$round == $rounds} {
            puts $report "round $round changed the cells; the rounds are spent, and the routed result is not timed by the sessions again"
        }
    }
    close $report
}

# Hold and electrical limits once more on the final route
# The link step's route moves hold too, and the test modes' hold list before it is then out of
# date: in run thirteenth-1 (the ECO of 1d4e5cc) the shift path from the frame FIFO to
# u_out_ddr.rise_q[7] was over 0.05 ns of hold when the list was taken and -0.024 ns at fast at
# sign-off, after the link step had changed its cells. The repairs on the route run once more,
# on the link step's result, where it changed anything.
if {$routed_repairs && $link_changed} {
    repairs_on_route final eco_final_hold
}

if {$violations > 0} {
    if {[info exists route_allow_violations] && $route_allow_violations} {
        puts "the ECO route left $violations violations, see $reports/eco_drc.rpt; the level allows it"
    } else {
        error "the ECO route left $violations violations, see $reports/eco_drc.rpt"
    }
}
