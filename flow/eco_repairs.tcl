# ECO repairs read from the routed extraction
# The resizer's own repairs estimate every net they touch from its placement, which can't see
# a route that goes round a macro. These steps judge the extracted nets as routed and change
# cells only, so the nets they touch are routed again with the rest of the ECO.

# Pin names from the timer carry brackets that a pattern would read as a set. Only the
# instance's are escaped, since a bus pin's index must stay a bus index.
proc pin_named {name} {
    set split [string last / $name]
    set inst [string range $name 0 [expr {$split - 1}]]
    set pin [string range $name [expr {$split + 1}] end]
    return [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$pin"]
}

# The database escapes the brackets in its names, the timer does not
proc db_pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc db_inst_of {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

# Centre of an instance in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# Parasitics of each corner
# Sign-off times the slow corner on maximum and the fast one on minimum RC: the nominal
# extraction with its capacitance scaled (its SPEF files carry C_UNIT 1.12 and 0.88 PF; the
# flow's rules, about 11% from nominal, 'signoff help timing'). A level that sets
# eco_rc_scale (corner and factor) reads a copy of the extraction for each corner with that
# unit; without it every corner reads the nominal extraction.
proc corner_spef {nominal corner} {
    if {![info exists ::eco_rc_scale] || ![dict exists $::eco_rc_scale $corner]} {
        return $nominal
    }
    set scaled [file rootname $nominal]_$corner.spef
    if {![file exists $scaled]} {
        error "no $scaled for the $corner corner"
    }
    return $scaled
}

# Writes the scaled copies of a new extraction
proc write_corner_spefs {nominal} {
    if {![info exists ::eco_rc_scale]} {
        return
    }
    dict for {corner scale} $::eco_rc_scale {
        set scaled [file rootname $nominal]_$corner.spef
        set in [open $nominal]
        set out [open $scaled.tmp w]
        set found 0
        for {set line 0} {$line < 40 && [gets $in text] >= 0} {incr line} {
            if {[regexp {^\*C_UNIT 1 PF$} $text]} {
                set text "*C_UNIT $scale PF"
                set found 1
            }
            puts $out $text
            if {$found} break
        }
        if {!$found} {
            close $in
            close $out
            file delete $scaled.tmp
            error "no '*C_UNIT 1 PF' line in the head of $nominal, so the $corner corner can't be scaled"
        }
        fcopy $in $out
        close $in
        close $out
        file rename -force $scaled.tmp $scaled
    }
}

proc read_corner_parasitics {nominal} {
    foreach corner $::corners {
        read_spef -corner $corner [corner_spef $nominal $corner]
    }
}

# Worst setup slack, the setup slack below the margin summed over endpoints, and worst hold.
# The sum keeps a change that helps paths which already pass but lie within the margin.
set ::eco_score_margin 0.0
proc eco_score {} {
    set total 0.0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
            -slack_max $::eco_score_margin] {
        set total [expr {$total + [get_property $path_end slack] - $::eco_score_margin}]
    }
    return [list [worst_slack -max] $total [worst_slack -min]]
}

# Cells that a level sizes in the ECO, each with its reason in the level's settings: named
# cells (eco_cell_sizes), and the cells that drive named pins (eco_driver_sizes)
proc apply_level_sizes {} {
    if {[info exists ::eco_cell_sizes]} {
        foreach {name master} $::eco_cell_sizes {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
    }
    if {[info exists ::eco_driver_sizes]} {
        foreach {name master} $::eco_driver_sizes {
            set net [get_nets -of_objects [pin_named $name]]
            foreach pin [get_pins -of_objects $net] {
                if {[get_property $pin direction] eq "output"} {
                    replace_cell [get_cells -of_objects $pin] [lindex [get_lib_cells */$master] 0]
                }
            }
        }
    }
}

# Hold in the test modes
# Each test mode's hold misses come from a session of its own (eco_modes.tcl), with the cell
# input pins along each missing path. The delay cells go in front of the pin on that path where
# the functional setup slack is largest, so that they delay the short path of the test mode and
# not the long functional path that ends at the same register. In run thirteenth-4 the cells
# went in front of the endpoint: four at u_reg_file.tpl_row[110]/D, whose shift mode hold path
# comes straight from u_spi.cmd_data[14] while its functional path comes through the command
# decode, took that path to -0.193 ns of setup. Where several misses choose one pin, it gets
# the cells that the worst of them needs. Output ports are left to the repair of their own stage.
proc hold_insertion_pin {endpoint inputs} {
    set best [pin_named $endpoint]
    set best_slack [get_property $best slack_max]
    foreach name $inputs {
        set pin [pin_named $name]
        if {[llength $pin] == 0} continue
        set inst [db_inst_of $pin]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set iterm [$inst findITerm [lindex [split $name /] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]
            || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF"} {
            set slack 1e9
        }
        if {$best_slack eq "INF"} {
            set best_slack 1e9
        }
        # Later pins on the list lie nearer the path's start, where one cell serves more misses.
        if {$slack >= $best_slack} {
            set best $pin
            set best_slack $slack
        }
    }
    return [get_full_name $best]
}

proc insert_mode_hold_delays {modes delay_cell delay_fast room {prefix eco_hold}} {
    set worst {}
    set paths {}
    foreach mode $modes {
        set channel [open $::build/eco_hold_$mode.txt]
        foreach line [split [string trim [read $channel]] \n] {
            if {$line eq ""} continue
            set name [lindex $line 0]
            set slack [lindex $line 1]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
                dict set paths $name [lrange $line 2 end]
            }
        }
        close $channel
    }
    # The pin for each miss, and the cells that the pin takes
    set counts {}
    set served {}
    dict for {name slack} $worst {
        set pin [pin_named $name]
        if {[llength $pin] == 0} {
            puts "eco hold: $name is not an instance pin, left"
            continue
        }
        set at [hold_insertion_pin $name [dict get $paths $name]]
        set count [expr {int(ceil(($::hold_margin - $slack + 0.05) / $delay_fast))}]
        if {![dict exists $counts $at] || $count > [dict get $counts $at]} {
            dict set counts $at $count
        }
        dict lappend served $at "$name ($slack ns)"
    }
    set added 0
    dict for {at count} $counts {
        set pin [pin_named $at]
        set setup [get_property $pin slack_max]
        set misses [join [dict get $served $at] {, }]
        # Where the functional setup slack leaves less than room for each cell, the cells go in
        # and stay only if the functional setup slack at the pin, timed with them, keeps the
        # ECO's setup margin. A delay cell takes about 0.6 to 0.7 ns at slow, not 1 ns: run
        # thirteenth-2 left shift hold misses of -0.42 to -0.54 ns at u_reg_file.tpl_row bits
        # under the room rule alone, with 2.1 to 2.8 ns of functional setup slack for three
        # cells.
        set timed [expr {$setup ne "INF" && $setup < $room * $count}]
        set inst [db_inst_of $pin]
        # At a macro pin the delay cells go beside the pin, so that the wire across the macro
        # stays with its driver: in run eleventh-2 one placed at a histogram macro's centre
        # drove its A_REN and A_MEN pins at 1.30 ns of slew (limit 0.595 ns at slow).
        set location [inst_centre $inst]
        if {[[$inst getMaster] isBlock]} {
            set location [macro_pin_location [$inst findITerm [lindex [split $at /] end]]]
        }
        set inserted {}
        for {set index 0} {$index < $count} {incr index} {
            set cell [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location $location \
                -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added]
            # The resizer adds a suffix to the name that it is given.
            lappend inserted [get_full_name $cell]
            incr added
        }
        if {$timed} {
            set after [get_property $pin slack_max]
            if {$after ne "INF" && $after < $::eco_setup_margin} {
                foreach cell [lreverse $inserted] {
                    bypass_buffer [[ord::get_db_block] findInst $cell]
                }
                puts "eco hold: $at left for $misses, functional setup slack $setup ns, $after ns with $count delay cells"
                continue
            }
            puts "eco hold: $at, $count delay cells for $misses, functional setup slack $setup ns, $after ns with them"
            continue
        }
        puts "eco hold: $at, $count delay cells for $misses"
    }
    return $added
}

# Clock buffer sizes as useful skew
# On the worst setup paths, a buffer of the launch clock's own branch is made larger and one
# of the capture clock's own branch smaller. A change stays only if setup improves, hold
# stays above its margin or where it was, the buffer's output slew stays within the clock
# limit and the latest clock pin of any register comes no later.
proc clock_path_buffers {pins sizes} {
    set cells {}
    foreach pin $pins {
        if {![regexp {^(.*)/X$} [get_full_name $pin] -> inst]} continue
        set cell [get_cells $inst]
        if {[lsearch -exact $sizes [get_property $cell ref_name]] >= 0} {
            lappend cells $inst
        }
    }
    return $cells
}

proc latest_clock_arrival {} {
    return [latest_of [all_registers -clock_pins]]
}

proc size_clock_buffers {sizes margin slew_limit rounds} {
    set ::eco_score_margin $margin
    set tried {}
    set kept 0
    set latest [latest_clock_arrival]
    set spread [late_spread]
    for {set round 0} {$round < $rounds} {incr round} {
        set moves {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 \
                -slack_max $margin] {
            set launch [clock_path_buffers [[$path_end path] pins] $sizes]
            set capture [clock_path_buffers [[$path_end target_clk_path] pins] $sizes]
            foreach inst $launch {
                if {$inst ni $capture} { dict set moves $inst 1 }
            }
            foreach inst $capture {
                if {$inst ni $launch} { dict set moves $inst -1 }
            }
        }
        set tries 0
        dict for {inst step} $moves {
            if {[dict exists $tried $inst,$step]} continue
            set cell [get_cells $inst]
            set master [get_property $cell ref_name]
            set next [expr {[lsearch -exact $sizes $master] + $step}]
            if {$next < 0 || $next >= [llength $sizes]} continue
            incr tries
            lassign [eco_score] setup total hold
            replace_cell $cell [lindex [get_lib_cells */[lindex $sizes $next]] 0]
            lassign [eco_score] new_setup new_total new_hold
            set better [expr {$new_setup > $setup + 0.001 || ($new_setup >= $setup - 0.0005 && $new_total > $total + 0.01)}]
            set slew [get_property [get_pins $inst/X] slew_max]
            set new_spread [late_spread]
            if {$better && $new_hold >= min($hold, $::hold_margin) && $slew <= $slew_limit
                    && [latest_clock_arrival] <= $latest + 0.001
                    && $new_spread <= max($spread, $::eco_goal_spread) + 0.001} {
                set spread $new_spread
                incr kept
                puts [format "eco clock: %s %s to %s, setup %.3f ns, %.3f ns below the margin, hold %.3f ns" \
                    $inst $master [lindex $sizes $next] $new_setup $new_total $new_hold]
            } else {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                dict set tried $inst,$step 1
            }
            if {$new_setup >= $margin} break
        }
        if {$tries == 0 || [worst_slack -max] >= $margin} break
    }
    return $kept
}

# Cells on the worst data paths
# The resizer's own setup repair resized one to three cells per run on the chip's copy B
# update (runs seventh-4 and eighth-1). Each cell of the worst paths is tried one drive larger
# here, on the extraction, and kept where setup improves and hold stays above its margin.
proc stronger_cell {master} {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next <= $size} continue
        set name ${base}_$next
        if {[llength [get_lib_cells -quiet */$name]] == 0} continue
        set allowed 1
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set allowed 0
            }
        }
        if {$allowed} {
            return $name
        }
    }
    return ""
}

proc size_data_path_cells {margin rounds} {
    set ::eco_score_margin $margin
    set tried {}
    set kept 0
    for {set round 0} {$round < $rounds && [worst_slack -max] < $margin} {incr round} {
        set cells {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $margin] {
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                if {[string match */CLK $name] || [string match */GCLK $name]} break
                if {[regexp {^(.*)/(X|Y|Q)$} $name -> inst]} {
                    dict set cells $inst 1
                }
            }
        }
        set tries 0
        foreach inst [dict keys $cells] {
            if {[dict exists $tried $inst]} continue
            set cell [get_cells $inst]
            set master [get_property $cell ref_name]
            set next [stronger_cell $master]
            if {$next eq ""} {
                dict set tried $inst 1
                continue
            }
            incr tries
            lassign [eco_score] setup total hold
            replace_cell $cell [lindex [get_lib_cells */$next] 0]
            lassign [eco_score] new_setup new_total new_hold
            if {($new_setup > $setup + 0.001 || ($new_setup >= $setup - 0.0005 && $new_total > $total + 0.001))
                    && $new_hold >= min($hold, $::hold_margin)} {
                incr kept
                puts [format "eco data path: %s %s to %s, setup %.3f ns, %.3f ns below the margin" $inst $master $next \
                    $new_setup $new_total]
            } else {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                dict set tried $inst 1
            }
        }
        if {$tries == 0} break
    }
    return $kept
}

# Late clock pins
# Sign-off bounds each clock's spread at its registers around their mean, and in shift every
# register runs on core_clk. The shift session (eco_modes.tcl) lists the registers that lie
# later than the mean by more than the target, with the excess. Buffers on their way from the
# root are made larger until the latest of them has come forward by the largest excess, as
# long as setup and hold stay as they were or within their margins.
# A clock pin's latency is its earlier edge, as in eco_modes.tcl
proc clock_pin_arrival {pin} {
    set arrivals {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival ne "INF" && $arrival ne "-INF"} {
            lappend arrivals $arrival
        }
    }
    return [expr {[llength $arrivals] ? [tcl::mathfunc::min {*}$arrivals] : 0.0}]
}

proc latest_of {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [tcl::mathfunc::max $latest [clock_pin_arrival $pin]]
    }
    return $latest
}

proc tree_buffers_above {pin sizes} {
    set inst [db_inst_of $pin]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            # Through a clock gate to the tree above it
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {[lsearch -exact $sizes $master] < 0} break
        lappend buffers [string map {\\ {}} [$driver getName]]
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

# Sign-off counts flip-flops in a clock's spread, and not macros, clock gates or latches
proc is_macro_pin {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {$master eq "fit_engine" || [string match RM_IHPSG13_* $master]
        || [string match sg13g2_*lgcp_* $master] || [string match sg13g2_dl* $master]}]
}

proc clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[is_macro_pin $pin]} continue
        set names {}
        foreach item [get_property $pin clocks] {
            lappend names [get_name $item]
        }
        if {$clock ni $names} continue
        set sum [expr {$sum + [clock_pin_arrival $pin]}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Spread of the late registers: the latest of them less the clock's mean
set ::eco_late_pins {}
set ::eco_goal_spread 0.0
proc late_spread {} {
    if {[llength $::eco_late_pins] == 0} {
        return 0.0
    }
    return [expr {[latest_of $::eco_late_pins] - [clock_mean $::eco_skew_clock]}]
}

proc advance_late_clocks {file sizes margin slew_limit moves} {
    set pins {}
    set needed 0.0
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        lassign $line name excess
        set pin [pin_named $name]
        if {[llength $pin] == 0} continue
        lappend pins $pin
        set needed [tcl::mathfunc::max $needed $excess]
    }
    close $channel
    if {[llength $pins] == 0} {
        return 0
    }
    set ::eco_late_pins $pins
    set start [late_spread]
    set ::eco_goal_spread [expr {$start - $needed}]
    set tried {}
    set kept 0
    for {set move 0} {$move < $moves && [late_spread] > $::eco_goal_spread} {incr move} {
        set spread [late_spread]
        set ordered {}
        foreach pin $pins {
            lappend ordered [list $pin [clock_pin_arrival $pin]]
        }
        set candidates {}
        foreach item [lrange [lsort -real -decreasing -index 1 $ordered] 0 19] {
            foreach inst [tree_buffers_above [lindex $item 0] $sizes] {
                if {![dict exists $tried $inst]} {
                    dict set candidates $inst 1
                }
            }
        }
        set improved 0
        foreach inst [dict keys $candidates] {
            dict set tried $inst 1
            set cell [get_cells $inst]
            set master [get_property $cell ref_name]
            set next [expr {[lsearch -exact $sizes $master] + 1}]
            if {$next >= [llength $sizes]} continue
            lassign [eco_score] setup total hold
            replace_cell $cell [lindex [get_lib_cells */[lindex $sizes $next]] 0]
            lassign [eco_score] new_setup new_total new_hold
            set new_spread [late_spread]
            set slew [get_property [get_pins $inst/X] slew_max]
            if {$new_spread < $spread - 0.005 && $new_setup >= min($setup, $margin)
                    && $new_hold >= min($hold, $::hold_margin) && $slew <= $slew_limit} {
                incr kept
                set improved 1
                puts [format "eco late clocks: %s %s to %s, spread %.3f ns, setup %.3f ns, hold %.3f ns" \
                    $inst $master [lindex $sizes $next] $new_spread $new_setup $new_hold]
                break
            }
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        if {!$improved} break
    }
    puts [format "eco late clocks: %d registers, spread from %.3f to %.3f ns (%.3f needed), %d changes" \
        [llength $pins] $start [late_spread] $needed $kept]
    return $kept
}

# Clock nets over the slew limit
# A clock net whose registers lie far from its buffer (run seventh-4: a host tree net of
# 1.5 mm from a level-4 buffer straight to six flops) gets a buffer beside each group of
# distant sinks, and a buffer that drives it is made the largest size.
# Only the register clock pins over the limit are grouped; the tree's own buffers on the net
# stay on it. In run eleventh-2 a level-4 net of copy B's tree, with one register over the
# limit and three leaf buffers, gave one leaf buffer a buffer of its own at its group's centre:
# the net to it came to 0.86 pF, and that leaf's registers came 0.66 ns later at slow, the
# latest of core_clk's spread in shift (1.708 ns against 1.2). A net driven by an inverter
# (the lock-up latches' inverted clock) is split the same way, with its inverter as it is.
proc split_slow_clock_nets {slew_limit buffer_cell root_cell group_size} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set nets {}
    set slow_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $slew_limit} {
            set sta_net [get_nets -of_objects $pin]
            dict set nets [get_full_name $sta_net] $sta_net
            dict set slow_pins [get_full_name $pin] 1
        }
    }
    set added 0
    dict for {name sta_net} $nets {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        set driver ""
        set sinks {}
        set all_sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr all_sinks
                if {[dict exists $slow_pins [db_pin_name $iterm]]} {
                    lappend sinks $iterm
                }
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            puts "eco clock net $name: no buffer or inverter drives it, left"
            continue
        }
        set inverter [string match sg13g2_inv_* [[$driver getMaster] getName]]
        lassign [inst_centre $driver] driver_x driver_y
        # Sinks grouped greedily, each group within group_size of its first sink
        set groups {}
        foreach iterm $sinks {
            lassign [inst_centre [$iterm getInst]] x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] seed_x seed_y members
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_size} {
                    lappend members $iterm
                    lset groups $index [list $seed_x $seed_y $members]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list $iterm]]
            }
        }
        foreach group $groups {
            lassign $group seed_x seed_y members
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach iterm $members {
                lassign [inst_centre [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [pin_named [db_pin_name $iterm]]
            }
            set x [expr {$sum_x / [llength $members]}]
            set y [expr {$sum_y / [llength $members]}]
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $group_size} continue
            set names [list -buffer_name eco_clock_$added -net_name eco_clock_net_$added]
            if {[llength $pins] == 1} {
                insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] {*}$names
            } else {
                insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins $pins -location [list $x $y] {*}$names
            }
            incr added
        }
        if {$inverter} {
            puts "eco clock net $name: [llength $sinks] of $all_sinks sinks over the limit, in [llength $groups] groups, inverter as it is"
            continue
        }
        set driver_pin [pin_named [db_pin_name [$driver findITerm X]]]
        replace_cell [get_cells -of_objects $driver_pin] [lindex [get_lib_cells */$root_cell] 0]
        puts "eco clock net $name: [llength $sinks] of $all_sinks sinks over the limit, in [llength $groups] groups, driver $root_cell"
    }
    return $added
}

# Slew and capacitance on the extraction
# Every pin over its limit less the margin gets a stronger drive. Tie cells are left out of the
# capacitance check, as their nets never switch. A buffer or inverter that
# drives the net is made the largest size; any other driver gets a buffer beside it. A macro
# input over its limit also gets a buffer beside the macro pin, since the macros' input slew
# limit (0.595 ns at slow) is a quarter of the cells'.
proc macro_pin_location {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set step [expr {25.0 * $unit}]
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
        0 { set x [expr {[$box xMin] - $step}] }
        1 { set x [expr {[$box xMax] + $step}] }
        2 { set y [expr {[$box yMin] - $step}] }
        3 { set y [expr {[$box yMax] + $step}] }
    }
    return [list [expr {$x / $unit}] [expr {$y / $unit}]]
}

# The I/O Liberty's default_max_transition at slow, in ns, which holds at the pads' core outputs
proc pad_slew_limit {} {
    foreach lib $::corner_libs(slow) {
        if {![string match *sg13g2_io_* $lib]} continue
        set channel [open $lib]
        set text [read $channel]
        close $channel
        if {[regexp {default_max_transition\s*:\s*([\d.]+)} $text -> value]} {
            return $value
        }
        error "eco: $lib names no default_max_transition"
    }
    error "eco: no I/O Liberty at slow in corner_libs"
}

# Each cell's output capacitance limit in a Liberty file, in pF
proc liberty_cap_limits {file} {
    set channel [open $file]
    set default 0.3
    set limits {}
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {default_max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> cell]} {
            dict set limits $cell $default
        } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
            dict set limits $cell $value
        }
    }
    close $channel
    return $limits
}

proc repair_routed_electrical {margin cap_margin cell_slew_limit macro_slew_limit buffer_cell macro_buffer_cell {size_only 0}
        {prefix eco_macro}} {
    set block [ord::get_db_block]
    set factor [expr {1.0 - $margin / 100.0}]
    set cap_factor [expr {1.0 - $cap_margin / 100.0}]
    set nets {}
    set macro_pins {}
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "INF"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set macro [string match RM_IHPSG13_* $master]
        set limit [expr {$macro ? $macro_slew_limit : $cell_slew_limit}]
        if {$slew <= $factor * $limit} continue
        set name [get_full_name $pin]
        if {[dict exists $clock_pins $name] || [string match sg13g2_IOPad* $master]
                || [regexp {^(clkbuf|clknet|clock_)} $name]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        dict set nets [get_full_name $net] 1
        puts [format "eco electrical: %s %.3f ns" $name $slew]
        if {$macro} {
            lappend macro_pins $name
        }
    }
    # The pads' core outputs against the I/O Liberty's default_max_transition (1.2 ns at slow),
    # which is theirs and not the cells' limit: in trial thirteenth-0, with the resizer's fanout
    # buffers taken out, u_pad_adc_data_7's p2c drove its loads directly at 1.392 ns, which the
    # cells' limit above passed. Such a net gets a buffer beside the pad pin.
    set pad_limit [pad_slew_limit]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm p2c]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [pin_named [db_pin_name $iterm]]
        set slew [get_property $pin slew_max]
        if {$slew eq "INF" || $slew <= $factor * $pad_limit} continue
        dict set nets [[$iterm getNet] getName] 1
        puts [format "eco electrical: %s %.3f ns" [get_full_name $pin] $slew]
    }
    # Capacitance against each cell's own limit from the slow Liberty, with the same margin
    set cap_limits {}
    foreach lib $::corner_libs(slow) {
        if {[string match *stdcell* $lib] || [string match *RM_IHPSG13_* $lib]} {
            set cap_limits [dict merge $cap_limits [liberty_cap_limits $lib]]
        }
    }
    set scenes [sta::scenes]
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![dict exists $cap_limits $master] || [string match sg13g2_tie* $master]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} continue
        set cap 0.0
        foreach scene $scenes {
            set cap [tcl::mathfunc::max $cap [expr {[sta::Net_capacitance $net $scene max] * 1e12}]]
        }
        if {$cap > $cap_factor * [dict get $cap_limits $master]} {
            puts [format "eco electrical: %s %.3f pF" [get_full_name $pin] $cap]
            dict set nets [get_full_name $net] 1
        }
    }
    set changed 0
    foreach name [dict keys $nets] {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            puts "eco electrical $name: driven by a port, left"
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        # On the route a macro output over its limit gets its buffer too: in trial fourteenth-2
        # u_tpl_0's A_DOUT[35] drove 66.6 fF at sign-off (limit 64 fF), over its limit only after
        # the ECO's first route, and the route's repair, by sizing alone, left it.
        if {$size_only && ([string match sg13g2_IOPad* $master]
                || ([$inst isFixed] && ![string match RM_IHPSG13_* $master]))} {
            puts "eco electrical $name: driven by $master, left to sizing alone"
            continue
        }
        if {[string match RM_IHPSG13_* $master]} {
            set sta_net [get_nets -of_objects [pin_named [db_pin_name $driver]]]
            insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [macro_pin_location $driver] \
                -buffer_name eco_drive_$changed -net_name eco_drive_net_$changed
            puts "eco electrical $name: $buffer_cell beside the macro output"
            incr changed
            continue
        }
        if {[string match sg13g2_IOPad* $master]} {
            set sta_net [get_nets -of_objects [pin_named [db_pin_name $driver]]]
            insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [macro_pin_location $driver] \
                -buffer_name eco_drive_$changed -net_name eco_drive_net_$changed
            puts "eco electrical $name: $buffer_cell beside the pad's core pin"
            incr changed
            continue
        }
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
            puts "eco electrical $name: driven by $master, left"
            continue
        }
        set driver_cell [get_cells -of_objects [pin_named [db_pin_name $driver]]]
        set stronger ""
        if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size]} {
            set stronger ${base}_[expr {$size < 8 ? 8 : 16}]
        } elseif {[regexp {^(.*)_1$} $master -> base] && [llength [get_lib_cells -quiet */${base}_2]] > 0} {
            set stronger ${base}_2
        }
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $stronger]} {
                set stronger ""
            }
        }
        if {$stronger ne "" && $stronger ne $master} {
            replace_cell $driver_cell [lindex [get_lib_cells */$stronger] 0]
            puts "eco electrical $name: $master to $stronger"
            incr changed
        } elseif {[string match *stage_* [$inst getName]]} {
            # A synchroniser's flops keep their direct connection
            puts "eco electrical $name: synchroniser flop $master, left"
        } elseif {$stronger eq $master} {
            puts "eco electrical $name: $master is the largest, left"
        } else {
            # On the route too: in run thirteenth-2 u_rec_fifo.g_entry[7].entry[54], sized to
            # sdfrbpq_2 by the first repair at 0.275 pF, drove 0.644 pF after the first route
            # (limit 0.6 pF), and the repairs on the route, by sizing alone, left it.
            set sta_net [get_nets -of_objects [pin_named [db_pin_name $driver]]]
            insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [inst_centre $inst] \
                -buffer_name eco_drive_$changed -net_name eco_drive_net_$changed
            puts "eco electrical $name: $buffer_cell after $master"
            incr changed
        }
    }
    # A macro input over its limit gets its buffer on the route too, as the delay cells of the
    # test modes' hold do there: in trial thirteenth-0 u_tpl_0's A_DIN[53] came to 0.62 ns at
    # sign-off (limit 0.5952 ns), over its limit only after the ECO's first route, and the route's
    # repair, by sizing alone, left it.
    foreach name $macro_pins {
        set pin [pin_named $name]
        set inst [db_inst_of $pin]
        set iterm [$inst findITerm [lindex [split $name /] end]]
        insert_buffer -buffer_cell $macro_buffer_cell -load_pins [list $pin] -location [macro_pin_location $iterm] \
            -buffer_name ${prefix}_$changed -net_name ${prefix}_net_$changed
        puts "eco electrical $name: $macro_buffer_cell beside the macro"
        incr changed
    }
    return $changed
}

# Fanout without antenna diodes
# The resizer counts an antenna diode as a load, where sign-off counts it as capacitance and
# not as fanout. After the route's antenna repair, nets of seven or fewer loads reach the limit
# of 8 with their diodes: in run eleventh-2 the ECO's repair_design gave eleven such nets
# buffers of the smallest drive, and two of them carried the chip's worst setup paths (a
# place buffer's net of 7 loads and 4 diodes in the frame FIFO, -1.408 ns, and a copy B read
# capture register of 5 loads and 4 diodes, -0.504 ns). The buffers that the resizer adds for
# fanout (its names begin with fanout) are therefore taken out again, and a net whose loads
# other than diodes exceed the limit gets one buffer here, at the centre of its loads farthest
# from the driver, so many that the driver comes within the limit. Clock nets are the tree's
# and are left.
proc take_out_fanout_buffers {cells_before} {
    set taken 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $cells_before [$inst getName]] || ![string match fanout* [$inst getName]]
                || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        bypass_buffer $inst
        incr taken
    }
    return $taken
}

proc repair_signal_fanout {limit buffer_cell diode_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set loads {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} continue
            if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}} {
                set clock 1
            }
            lappend loads $iterm
        }
        if {[llength $loads] <= $limit} continue
        set name [$net getName]
        if {$driver eq "" || $clock} {
            puts "eco fanout $name: [llength $loads] loads, [expr {$clock ? {a clock net} : {driven by a port}}], left"
            continue
        }
        lassign [inst_centre [$driver getInst]] driver_x driver_y
        set ranked {}
        foreach iterm $loads {
            lassign [inst_centre [$iterm getInst]] x y
            lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
        }
        set moved [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $loads] - $limit}]]
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach item $moved {
            lassign $item distance iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [pin_named [db_pin_name $iterm]]
        }
        set x [expr {$sum_x / [llength $moved]}]
        set y [expr {$sum_y / [llength $moved]}]
        set sta_net [get_nets -of_objects [pin_named [db_pin_name $driver]]]
        insert_buffer -buffer_cell $buffer_cell -net $sta_net -load_pins $pins -location [list $x $y] \
            -buffer_name eco_fanout_$added -net_name eco_fanout_net_$added
        puts "eco fanout $name: [llength $loads] loads besides diodes, $buffer_cell for [llength $moved] of them"
        incr added
    }
    return $added
}

# Last changes on the routed result
# On the paths still below the margin, a buffer whose one load sits close beside it only adds
# its own delay: at the end of copy B's update select tree such buffers drove the next cell at
# 5 to 10 fF for 0.11 to 0.24 ns each at slow (run ninth-5). Each such buffer is taken out, and
# its load moves to the net in front of it. Hold repair's buffers, clock buffers, cells held as
# built and buffers on a path whose endpoint has less than hold_room of hold slack stay.
proc short_buffers {margin reach hold_room max_paths} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set chosen {}
    # The paths are read in full before any hold slack is asked for, since the timer's search
    # for it frees the path ends that find_timing_paths returned (a crash in the ECO of the
    # eleventh pass's first trial).
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 \
            -slack_max $margin] {
        lappend paths [[$path_end path] pins]
    }
    foreach pins $paths {
        if {[get_property [lindex $pins 0] slack_min] < $hold_room} continue
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[string match */CLK $name] || [string match */GCLK $name]} break
            if {![string match */X $name]} continue
            set inst [db_inst_of $pin]
            if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
            set in_net [[$inst findITerm A] getNet]
            set out_net [[$inst findITerm X] getNet]
            if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net isDoNotTouch] || [$out_net isDoNotTouch]} continue
            if {[$out_net getSigType] eq "CLOCK" || [llength [$out_net getBTerms]] > 0} continue
            set loads {}
            foreach iterm [$out_net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} continue
            lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
            lassign [$inst getLocation] x0 y0
            if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit) > $reach} continue
            dict set chosen [$inst getName] $inst
        }
    }
    return [dict values $chosen]
}

proc bypass_buffer {inst} {
    set name [$inst getName]
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set in_net [$input getNet]
    set out_net [$output getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    puts "eco: $name taken out, [llength $loads] loads moved to [$in_net getName]"
}

# Host link window
# out_clk's select delay (host_link_clock_delay, from global placement) becomes the given
# master or is taken out (none), and out_clk's edge mux becomes the given master. The nets
# around them are held as built and are released for the change only.
proc link_clock_cells {delay mux} {
    set block [ord::get_db_block]
    set buffer [$block findInst host_link_clock_delay]
    if {$buffer eq "NULL"} {
        error "eco: no host_link_clock_delay in front of out_clk's edge mux"
    }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            set select $iterm
        }
    }
    set edge_mux [$select getInst]
    if {[[$edge_mux getMaster] getName] ne $mux} {
        $edge_mux swapMaster [[ord::get_db] findMaster $mux]
    }
    if {$delay eq "none"} {
        set held [$in_net isDoNotTouch]
        $in_net setDoNotTouch 0
        $out_net setDoNotTouch 0
        $buffer setDoNotTouch 0
        $select disconnect
        $select connect $in_net
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        $in_net setDoNotTouch $held
    } elseif {[[$buffer getMaster] getName] ne $delay} {
        $buffer setDoNotTouch 0
        $buffer swapMaster [[ord::get_db] findMaster $delay]
        $buffer setDoNotTouch 1
    }
}

# The host link's select leaves that drive only data pads' edge muxes, by name; the leaf in
# front of out_clk's select delay is left out.
proc link_data_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match host_link_select_leaf_* [$inst getName]]} continue
        set clock 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[[$iterm getInst] getName] eq "host_link_clock_delay"} {
                set clock 1
            }
        }
        if {!$clock} {
            lappend leaves [$inst getName]
        }
    }
    return [lsort $leaves]
}

# Data leaf sizes as pairs of name and master
proc link_leaves_now {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach leaf [link_data_leaves] {
        lappend leaves $leaf [[[$block findInst $leaf] getMaster] getName]
    }
    return $leaves
}

proc set_link_leaves {leaves} {
    set block [ord::get_db_block]
    foreach {leaf master} $leaves {
        set inst [$block findInst $leaf]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
}

proc link_clock_now {} {
    set block [ord::get_db_block]
    set buffer [$block findInst host_link_clock_delay]
    if {$buffer eq "NULL"} {
        return {}
    }
    set out_net [[$buffer findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            return [list [[$buffer getMaster] getName] [[[$iterm getInst] getMaster] getName]]
        }
    }
}
