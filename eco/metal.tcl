# Metal-only ECO on a released final database: spare cells wired into a change, only the nets
# that the change touches routed again, then fill, the final views and the extraction
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set ::clock_tree_built 1
load_checkpoint $::env(ECO_BASE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
source $::env(ECO_CHANGE)

# Base record
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# A wire as the database holds it, to tell a net that kept its route
proc wire_data {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}
set base_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set base_wires [$net getName] [wire_data $net]
}
set base_fill_count [llength [$block getFills]]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Free spares
# A spare is free while every input but a flop's clock sits on its cluster's tie net.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
dict for {master insts} $free {
    puts "eco: [llength $insts] free spares of $master"
}

# Where a base net's logic sits: at its driver
proc net_points {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [centre [$iterm getInst]]]
        }
    }
    return {}
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Loads that count toward the fanout limit; antenna diodes do not.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
            incr loads
        }
    }
    return $loads
}

# Nets whose pins change are routed again, old and new alike.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {[lsearch -exact $::new_nets $name] < 0} {
            error "eco: no net $name in the base"
        }
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc reconnect {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    set net [eco_net $name]
    $iterm connect $net
    touch $net
}

# Outputs of the change's cells are its only new nets
set new_nets {}
foreach flop $eco_flops {
    lappend new_nets [lindex $flop 3]
}
foreach gate $eco_gates {
    lappend new_nets [lindex $gate 4]
}

# Blocked spares
# A spare can only be reached where a via fits on its pin clear of the Metal2 of nets that the
# change leaves alone. On trial fifteenth-1, six of the nineteen spares taken had another net's
# Metal2 over a pin, and the route ended with shorts there. Each pin shape is sampled every
# 0.05 um, and a sample is lost within 0.4 um of a Metal2 wire's centre line (the narrow half of
# a via pad, 0.1 um, the spacing, 0.21 um, and the wire's half width) or 0.45 um of a via pad on
# Metal2. A spare with a pin that has no sample left is not taken.
set wire_reach [expr {int(0.4 * $unit)}]
set pad_reach [expr {int(0.45 * $unit)}]
set step [expr {int(0.05 * $unit)}]
set bucket [expr {20 * $unit}]
set pin_samples {}
set pin_buckets {}
dict for {master insts} $free {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} continue
            set box [$iterm getBBox]
            set key [list [$inst getName] [[$iterm getMTerm] getName]]
            set samples {}
            foreach shape [$iterm getGeometries] {
                set rect [lindex $shape 1]
                for {set x [expr {[$rect xMin] + $step}]} {$x < [$rect xMax]} {incr x $step} {
                    for {set y [expr {[$rect yMin] + $step}]} {$y < [$rect yMax]} {incr y $step} {
                        lappend samples [list $x $y]
                    }
                }
            }
            dict set pin_samples $key $samples
            for {set bx [expr {([$box xMin] - $pad_reach) / $bucket}]} {$bx <= ([$box xMax] + $pad_reach) / $bucket} {incr bx} {
                for {set by [expr {([$box yMin] - $pad_reach) / $bucket}]} {$by <= ([$box yMax] + $pad_reach) / $bucket} {incr by} {
                    dict lappend pin_buckets $bx,$by $key
                }
            }
        }
    }
}
# Samples within the box x1..x2, y1..y2 are lost to the net, unless it is the spare's own tie.
proc cover {net x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $::bucket}]} {$bx <= $x2 / $::bucket} {incr bx} {
        for {set by [expr {$y1 / $::bucket}]} {$by <= $y2 / $::bucket} {incr by} {
            if {![dict exists $::pin_buckets $bx,$by]} continue
            foreach key [dict get $::pin_buckets $bx,$by] {
                if {[string match "[regsub {^(spare_\d+)_\d+$} [lindex $key 0] {\1}]_*" $net]} continue
                set kept {}
                foreach sample [dict get $::pin_samples $key] {
                    lassign $sample x y
                    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
                        lappend kept $sample
                    }
                }
                dict set ::pin_samples $key $kept
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set name [$net getName]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set last ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$layer eq "Metal2" && $last ne ""} {
                    lassign $last x1 y1
                    lassign $point x2 y2
                    cover $name [expr {min($x1, $x2) - $wire_reach}] [expr {min($y1, $y2) - $wire_reach}] \
                        [expr {max($x1, $x2) + $wire_reach}] [expr {max($y1, $y2) + $wire_reach}]
                }
                set last $point
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                if {($bottom eq "Metal2" || $top eq "Metal2") && $last ne ""} {
                    lassign $last x y
                    cover $name [expr {$x - $pad_reach}] [expr {$y - $pad_reach}] [expr {$x + $pad_reach}] [expr {$y + $pad_reach}]
                }
                set layer [expr {$layer eq $top ? $bottom : $top}]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
}
set blocked {}
if {[info exists eco_unreachable]} {
    foreach name $eco_unreachable {
        dict set blocked $name "listed"
    }
}
dict for {key samples} $pin_samples {
    if {[llength $samples] == 0} {
        dict set blocked [lindex $key 0] [lindex $key 1]
    }
}
dict for {master insts} $free {
    set open {}
    foreach inst $insts {
        if {![dict exists $blocked [$inst getName]]} {
            lappend open $inst
        }
    }
    puts "eco: [llength $open] of [llength $insts] free spares of $master have every pin open"
    dict set free $master $open
}

# Spare assignment
# Each cell of the change is a flop or gate with its kind, and its terminals are the points that
# it joins: a base net's driver, a base pin that moves onto its output, or another cell of the
# change. Cells first take the nearest free spare in the order listed, flops by their anchor,
# the register file flop of the same kind, on a leaf of the anchor's clock tree, and are then
# moved or swapped while that shortens the sum of their distances to their terminals.
set cells {}
foreach flop $eco_flops {
    lassign $flop name pins output_pin output_net anchor_name
    set anchor [$block findInst $anchor_name]
    if {$anchor eq "NULL"} {
        error "eco: no anchor $anchor_name"
    }
    set tree [regsub {^clknet_leaf_\d+_} [[[$anchor findITerm CLK] getNet] getName] {}]
    dict set cells $name [dict create master [[$anchor getMaster] getName] pins $pins output_pin $output_pin \
        output_net $output_net tree $tree anchor [centre $anchor]]
}
foreach gate $eco_gates {
    lassign $gate name master pins output_pin output_net
    dict set cells $name [dict create master $master pins $pins output_pin $output_pin output_net $output_net tree ""]
}
set driver_of {}
dict for {name cell} $cells {
    dict set driver_of [dict get $cell output_net] $name
}
dict for {name cell} $cells {
    set terminals {}
    foreach {pin net_name} [dict get $cell pins] {
        if {$net_name eq "@reset"} continue
        if {[dict exists $driver_of $net_name]} {
            lappend terminals [list cell [dict get $driver_of $net_name]]
        } else {
            set points [net_points $net_name]
            if {[llength $points] == 0} {
                error "eco: net $net_name has no driver in the base"
            }
            lappend terminals [list point [lindex $points 0]]
        }
    }
    set output_net [dict get $cell output_net]
    dict for {other other_cell} $cells {
        foreach {pin net_name} [dict get $other_cell pins] {
            if {$net_name eq $output_net} {
                lappend terminals [list cell $other]
            }
        }
    }
    foreach rewire $eco_rewires {
        lassign $rewire inst_name pin net_name
        if {$net_name eq $output_net} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "eco: no instance $inst_name"
            }
            lappend terminals [list point [centre $inst]]
        }
    }
    if {[dict exists $cell anchor]} {
        lappend terminals [list point [dict get $cell anchor]]
    }
    dict set cells $name terminals $terminals
}

proc suits {name inst} {
    set tree [dict get $::cells $name tree]
    if {$tree eq ""} {
        return 1
    }
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net ne "NULL" && [regsub {^clknet_leaf_\d+_} [$net getName] {}] eq $tree}]
}

set assigned {}
proc terminal_points {name} {
    set points {}
    foreach terminal [dict get $::cells $name terminals] {
        lassign $terminal kind value
        if {$kind eq "point"} {
            lappend points $value
        } elseif {[dict exists $::assigned $value]} {
            lappend points [centre [dict get $::assigned $value]]
        }
    }
    return $points
}
# A terminal on the base counts four times, so that the change's cells sit by the logic that
# they join and its own nets take the distance: a base net's driver and the paths through a
# rewired pin were timed without the change. On trial fifteenth-2, the mux that joins bit 3 to
# read_data[3]'s read mux sat 540 um from it, and the SPI address path through it missed its
# 8.51 ns budget by 0.019 ns.
proc cost {name inst} {
    set total 0
    set here [centre $inst]
    foreach terminal [dict get $::cells $name terminals] {
        lassign $terminal kind value
        if {$kind eq "point"} {
            incr total [expr {4 * [distance $here $value]}]
        } elseif {[dict exists $::assigned $value]} {
            incr total [distance $here [centre [dict get $::assigned $value]]]
        }
    }
    return $total
}

proc total_cost {} {
    set total 0
    dict for {name inst} $::assigned {
        incr total [cost $name $inst]
    }
    return $total
}

proc place_cells {order} {
    set ::assigned {}
    foreach name $order {
        set master [dict get $::cells $name master]
        set points [terminal_points $name]
        if {[llength $points] == 0} {
            set points [list $::change_centre]
        }
        set point [mean $points]
        set best ""
        foreach inst [dict get $::free $master] {
            if {![suits $name $inst]} continue
            set spacing [distance [centre $inst] $point]
            if {$best eq "" || $spacing < $best_distance} {
                set best $inst
                set best_distance $spacing
            }
        }
        if {$best eq ""} {
            error "eco: no free spare $master for $name"
        }
        dict set ::assigned $name $best
        dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set moves 0
        dict for {name cell} $::cells {
            set master [dict get $cell master]
            set current [dict get $::assigned $name]
            # A free spare of the same kind
            foreach inst [dict get $::free $master] {
                if {![suits $name $inst]} continue
                if {[cost $name $inst] < [cost $name $current]} {
                    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
                    dict lappend ::free $master $current
                    dict set ::assigned $name $inst
                    set current $inst
                    incr moves
                }
            }
            # A swap with another cell of the same kind
            dict for {other other_cell} $::cells {
                if {$other eq $name || [dict get $other_cell master] ne $master} continue
                set theirs [dict get $::assigned $other]
                if {![suits $name $theirs] || ![suits $other $current]} continue
                set old_total [expr {[cost $name $current] + [cost $other $theirs]}]
                dict set ::assigned $name $theirs
                dict set ::assigned $other $current
                if {[cost $name $theirs] + [cost $other $current] < $old_total} {
                    set current $theirs
                    incr moves
                } else {
                    dict set ::assigned $name $current
                    dict set ::assigned $other $theirs
                }
            }
        }
        if {$moves == 0} break
    }
    return [total_cost]
}

# A cell with no terminal placed yet starts at the centre of the base points of the change.
set base_points {}
dict for {name cell} $cells {
    foreach terminal [dict get $cell terminals] {
        if {[lindex $terminal 0] eq "point"} {
            lappend base_points [lindex $terminal 1]
        }
    }
}
set change_centre [mean $base_points]

# The listed order first, then shuffled orders from a fixed seed, since one order can leave
# two linked cells on a far cluster together
set spares_before $free
set best_total [place_cells [dict keys $cells]]
set best_assigned $assigned
set best_free $free
expr {srand(1)}
for {set start 0} {$start < 40} {incr start} {
    set free $spares_before
    set order {}
    foreach name [dict keys $cells] {
        lappend order [list [expr {rand()}] $name]
    }
    set order [lmap pair [lsort -real -index 0 $order] {lindex $pair 1}]
    set total [place_cells $order]
    if {$total < $best_total} {
        set best_total $total
        set best_assigned $assigned
        set best_free $free
    }
}
set assigned $best_assigned
set free $best_free
puts [format "eco: spares placed with %.0f um from their terminals in all" [expr {$best_total / double($unit)}]]

# Router start
# The base's fill is set aside while the changed nets are routed, and put back after the route
# but for the squares that the new wires need. The global router starts before the change, so
# that it takes the nets that the change touches.
set base_fills {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    lappend base_fills [list [$fill getTechLayer] [$fill needsOPC] [$fill maskNumber] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    odb::dbFill_destroy $fill
}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
}
set stashed {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    odb::dbWire_destroy $wire
    dict set stashed [$net getName] $copy
}
global_route -start_incremental

# A net's wire written again with every path of the given type. The detailed router takes a
# FIXED wire as it stands, and its search and repair reroutes only ROUTED ones: on trial
# fifteenth-0, with the base's wires ROUTED, it rerouted a net that the change did not touch
# (u_pulse_detector.history[12]) and left an antenna violation on it.
proc retype_wire {net type} {
    set wire [$net getWire]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set copy [odb::dbWire_create $::block]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $copy
    set ids {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 { $encoder newPath [$decoder getLayer] $type }
            1 { $encoder newPath [dict get $ids [$decoder getJunctionValue]] $type }
            2 { $encoder newPathShort [dict get $ids [$decoder getJunctionValue]] [$decoder getLayer] $type }
            3 { $encoder newPathVirtualWire [dict get $ids [$decoder getJunctionValue]] [$decoder getLayer] $type }
            4 { dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]] }
            5 { dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]] }
            6 { dict set ids [$decoder getJunctionId] [$encoder addVia [$decoder getVia]] }
            7 { dict set ids [$decoder getJunctionId] [$encoder addTechVia [$decoder getTechVia]] }
            8 {
                # The decoder's rectangle has no Tcl form: its four offsets follow in the data.
                set index [$decoder getJunctionId]
                $encoder addRect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
            }
            9 { $encoder addITerm [$decoder getITerm] }
            10 { $encoder addBTerm [$decoder getBTerm] }
            12 { break }
            default { error "retype_wire: [$net getName] has wire opcode $op" }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    odb::delete_dbWireDecoder $decoder
    odb::dbWire_destroy $wire
    $copy attach $net
}
# Connections
set used {}
dict for {name cell} $cells {
    set inst [dict get $assigned $name]
    set spacing [expr {[distance [centre $inst] [mean [terminal_points $name]]] / double($unit)}]
    lappend used [list $name [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex [centre $inst] 0] / double($unit)}] [expr {[lindex [centre $inst] 1] / double($unit)}] $spacing]
    $inst setDoNotTouch 0
    foreach {pin net_name} [dict get $cell pins] {
        if {$net_name eq "@reset"} {
            # The reset of the nearest register file flop that resets to 0, on a net with room for
            # another load under the fanout limit (trial fifteenth-2 took one at the limit)
            set best ""
            foreach other [$block getInsts] {
                if {![string match u_reg_file.*_PN0* [$other getName]]} continue
                set iterm [$other findITerm RESET_B]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
                if {[net_loads [$iterm getNet]] >= $eco_max_fanout} continue
                set spacing [distance [centre $other] [centre $inst]]
                if {$best eq "" || $spacing < $best_distance} {
                    set best $iterm
                    set best_distance $spacing
                }
            }
            set net_name [[$best getNet] getName]
            puts "eco: $name takes the reset of [[$best getInst] getName]"
        }
        reconnect $inst $pin $net_name
    }
    reconnect $inst [dict get $cell output_pin] [dict get $cell output_net]
}

foreach rewire $eco_rewires {
    lassign $rewire inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    reconnect $inst $pin $net_name
}

# Fanout
# A base net that takes a new load must stay within the limit of the SDC and the kit's Liberty.
dict for {name net} $touched {
    if {[net_loads $net] > $eco_max_fanout} {
        error "eco: $name drives [net_loads $net] loads, over the fanout limit of $eco_max_fanout"
    }
}

set channel [open $reports/eco_spares.rpt w]
puts $channel [format "%-18s %-14s %-16s %9s %9s %9s" gate spare master x_um y_um from_um]
foreach entry $used {
    puts $channel [format "%-18s %-14s %-16s %9.2f %9.2f %9.1f" {*}$entry]
}
close $channel
puts [exec cat $reports/eco_spares.rpt]

# Route
# Every net but those that the change touches keeps its wires. As in the flow's ECO stage, the
# wires are set aside while the global router starts and takes the changed nets, and put back
# before the detailed route.
dict for {name copy} $stashed {
    if {[dict exists $touched $name]} {
        odb::dbWire_destroy $copy
        dict unset stashed $name
    }
}
set_congestion_report congestion_eco.rpt
global_route -end_incremental
if {[congestion_overflows] > 0} {
    error "eco: the global route of the changed nets overflows, see $congestion_report"
}
dict for {name copy} $stashed {
    set net [$block findNet $name]
    $copy attach $net
    retype_wire $net FIXED
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"

set end_iteration 64
if {[info exists route_end_iterations]} {
    set end_iteration $route_end_iterations
}
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $end_iteration -or_seed 1 -verbose 1
dict for {name copy} $stashed {
    retype_wire [$block findNet $name] ROUTED
}
set violations [detailed_route_num_drvs]
puts "eco route violations: $violations"
if {$violations > 0} {
    error "eco: the detailed route left $violations violations, see $reports/eco_drc.rpt"
}
check_antennas -report_file $reports/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    error "eco: [ant::antenna_violation_count] antenna violations, see $reports/antenna.rpt"
}

# What the change did to the base
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne [wire_data $net]} {
        lappend rerouted $name
    }
}
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        error "eco: $name is not in the base"
    }
    lassign [dict get $base_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells] || $moved > 0 || $resized > 0} {
    error "eco: cells added, moved or resized ([llength [$block getInsts]] against [dict size $base_cells], $moved moved, $resized resized)"
}
set others {}
foreach name $rerouted {
    if {![dict exists $touched $name]} {
        lappend others $name
    }
}
puts "eco: [llength $rerouted] nets with new wires, [llength $others] of them untouched by the change: $others"

# Fill
# The base's fill goes back where it keeps 0.45 um from every new wire and via on its layer (the
# kit's fill to metal spacing is 0.42 um); no other fill is added, so a layer that the route
# leaves alone keeps its fill as it was.
set fill_reach [expr {int(0.45 * $unit)}]
set new_shapes {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == 12} break
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set last ""
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne ""} {
                    set half [expr {[$layer getWidth] / 2 + $fill_reach}]
                    lassign $last x1 y1
                    lassign $point x2 y2
                    dict lappend new_shapes [$layer getName] [list [expr {min($x1, $x2) - $half}] \
                        [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                }
                set last $point
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {$last ne ""} {
                    lassign $last x y
                    foreach box [$via getBoxes] {
                        set box_layer [$box getTechLayer]
                        if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
                        dict lappend new_shapes [$box_layer getName] [list [expr {$x + [$box xMin] - $fill_reach}] \
                            [expr {$y + [$box yMin] - $fill_reach}] [expr {$x + [$box xMax] + $fill_reach}] \
                            [expr {$y + [$box yMax] + $fill_reach}]]
                    }
                }
                set top [$via getTopLayer]
                set layer [expr {[$layer getName] eq [$top getName] ? [$via getBottomLayer] : $top}]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
}
set shape_buckets {}
dict for {layer_name shapes} $new_shapes {
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
            for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
                dict lappend shape_buckets $layer_name,$bx,$by $shape
            }
        }
    }
}
set fill_dropped {}
set fill_kept 0
foreach entry $base_fills {
    lassign $entry layer opc mask x1 y1 x2 y2
    set clear 1
    for {set bx [expr {$x1 / $bucket}]} {$clear && $bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$clear && $by <= $y2 / $bucket} {incr by} {
            if {![dict exists $shape_buckets [$layer getName],$bx,$by]} continue
            foreach shape [dict get $shape_buckets [$layer getName],$bx,$by] {
                lassign $shape sx1 sy1 sx2 sy2
                if {$x1 < $sx2 && $sx1 < $x2 && $y1 < $sy2 && $sy1 < $y2} {
                    set clear 0
                    break
                }
            }
        }
    }
    if {$clear} {
        odb::dbFill_create $block $opc $mask $layer $x1 $y1 $x2 $y2
        incr fill_kept
    } else {
        dict incr fill_dropped [$layer getName]
    }
}
puts "fill: $fill_kept of [llength $base_fills] base shapes kept, taken out for the new wires: $fill_dropped"

set channel [open $reports/eco_summary.rpt w]
puts $channel "cells_added 0"
puts $channel "cells_removed 0"
puts $channel "cells_resized $resized"
puts $channel "cells_moved $moved"
puts $channel "spares_used [llength $used]"
puts $channel "nets_touched [dict size $touched]"
puts $channel "nets_rerouted [llength $rerouted]"
puts $channel "nets_rerouted_untouched [llength $others] $others"
puts $channel "fill_shapes [llength [$block getFills]] base $base_fill_count taken_out $fill_dropped"
close $channel

# Outputs
write_checkpoint $build/final.odb
write_def $build/final.def
set physical_cells {}
foreach master [get_lib_cells -quiet {*/sg13g2_fill_* */sg13g2_Filler* */sg13g2_Corner */bondpad_*}] {
    lappend physical_cells [get_name $master]
}
write_verilog -remove_cells $physical_cells $build/final.v
exec klayout -b -r $::env(FLOW_DIR)/layout_image.py -rd def_file=$build/final.def \
    -rd image=$reports/final.png -rd lefs=[join [lmap lef $lef_files {file normalize $lef}]] >@ stdout 2>@ stderr

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_worst_slack -max > $reports/final_slack.rpt
report_worst_slack -min >> $reports/final_slack.rpt
report_tns >> $reports/final_slack.rpt
puts [exec cat $reports/final_slack.rpt]
