# Scan chain stitching for the scan and placement stages

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return [lsort -command compare_names $flops]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Each flop's clock tree, named by the first driver that is not a buffer, an inverter or a
# clock gate, and whether the flop sees that clock inverted. A chain that passes from one tree
# to another needs a lock-up latch.
proc clock_source {inst} {
    if {[[$inst getMaster] isBlock]} {
        return [list [$inst getName] 0]
    }
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$cell findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return [list [$cell getName] $inverted]
        }
    }
    return [list "" $inverted]
}

proc clock_tree_root {inst} {
    lindex [clock_source $inst] 0
}

# Serpentine order over rows of the given height, so that each link is short.
proc location_order {flops row_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $row_height)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# The first stage of a synchroniser feeds its second stage and no other cell but the next
# flop's scan input, so it must not end a chain, where the scan output's buffer follows it,
# nor a clock tree's group of flops, where a lock-up latch may follow it. The last flop that
# is not such a stage moves to the end. In run twelfth-1's chip u_spi.u_ack_sync.stage_1
# ended its tree's group and fed scan_lockup_4, which sign-off's crossings check failed.
proc avoid_synchroniser_end {chain} {
    set count [llength $chain]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp {(sync|reset_sync).*stage_1} [[lindex $chain $index] getName]]} break
    }
    if {$index < 0 || $index == $count - 1} {
        return $chain
    }
    set flop [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $flop]]
}

proc lockup_latch {from_flop index} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_dllrq_1]
    set name scan_lockup_$index
    set latch [$block findInst $name]
    if {$latch eq "NULL"} {
        set latch [odb::dbInst_create $block $master $name]
        connect_pin $latch RESET_B [tie_high_net]
    }
    set clock_pin [expr {[[$from_flop getMaster] isBlock] ? "clk" : "CLK"}]
    connect_pin $latch GATE_N [[$from_flop findITerm $clock_pin] getNet]
    return $latch
}

proc tie_high_net {} {
    set block [ord::get_db_block]
    set inst [$block findInst scan_tie_high]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_tie_high]
        [$inst findITerm L_HI] connect [odb::dbNet_create $block scan_tie_high_net]
    }
    return [[$inst findITerm L_HI] getNet]
}

# The chain's output port is tied low in the RTL. The first stitch puts a buffer from the
# last flop in the tie's place, and later stitches only move the buffer's input.
proc drive_scan_output {port_name source_net} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} scan_out_buffer_$port_name]
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
        set net [port_net $port_name]
        # Synthesis may tie several scan outputs from one cell, and each needs a net of its own.
        if {[llength [$net getBTerms]] > 1} {
            set bterm [$block findBTerm $port_name]
            $bterm disconnect
            set net [odb::dbNet_create $block [string map {[ _ ] ""} scan_out_$port_name]]
            $bterm connect $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
                odb::dbInst_destroy $cell
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
        [$buffer findITerm X] connect $net
    }
    connect_pin $buffer A $source_net
    return $buffer
}

proc remove_lockup_latches {} {
    set latches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend latches $inst
        }
    }
    foreach inst $latches {
        set net [[$inst findITerm Q] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# New cells start at the flop that they follow, for the legaliser to move.
proc place_beside {inst reference} {
    if {[$inst isPlaced] || ![$reference isPlaced]} return
    lassign [$reference getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Chain ends by port: a port of the level, or a pad of the chip, whose core-side net feeds the
# chain or whose test mux takes the chain's last bit.
proc pad_of_port {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan: no pad on port $name"
}

proc chain_input_net {spec} {
    lassign $spec kind name
    if {$kind eq "port"} {
        return [port_net $name]
    }
    return [[[pad_of_port $name] findITerm p2c] getNet]
}

proc chain_sink {spec} {
    lassign $spec kind name
    if {$kind eq "port"} {
        return $spec
    }
    set core_net [[[pad_of_port $name] findITerm c2p] getNet]
    foreach iterm [$core_net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin [$iterm getInst] A1]
        }
    }
    error "scan: nothing drives the pad of $name"
}

# A chain whose input pad feeds an engine's scan input in the RTL starts with that engine, so
# that the engine's inputs stay as the RTL has them. The chip's flops of the chain follow the
# engine's matching scan output, behind a lock-up latch where the first of them captures on the
# rising edge. Timing-driven placement may have put buffers behind the pad.
proc engine_on_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[[$cell getMaster] isBlock] && [regexp {^scan_in(\[\d+\])$} [[$iterm getMTerm] getName] -> bit]} {
                    return [list $cell $bit]
                }
                if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                    lappend next [[$cell findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# The net behind any buffers that placement put in front of a pin
proc unbuffered_net {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# A lock-up latch goes between two flops on different trees that capture on the same edge. A
# flop that captures on the other edge takes the bit half a cycle after its neighbour launched
# it, and a latch there, open on the same edge, would race it.
proc needs_lockup {from_flop to_source} {
    lassign [clock_source $from_flop] from_root from_inverted
    lassign $to_source to_root to_inverted
    return [expr {$from_root ne $to_root && $from_inverted == $to_inverted}]
}

# Links one chain from its input net, or an engine's scan output, through the flops to its sink,
# with a lock-up latch wherever the clock tree changes.
proc stitch_chain {flops input_net sink {latch_index 0} {source_cell ""}} {
    set previous $input_net
    set previous_flop $source_cell
    foreach inst $flops {
        if {$previous_flop ne "" && [needs_lockup $previous_flop [clock_source $inst]]} {
            set latch [lockup_latch $previous_flop $latch_index]
            connect_pin $latch D $previous
            place_beside $latch [expr {[[$previous_flop getMaster] isBlock] ? $inst : $previous_flop}]
            set previous [pin_net $latch Q]
            incr latch_index
        }
        connect_pin $inst SCD $previous
        set previous [pin_net $inst Q]
        set previous_flop $inst
    }
    lassign $sink kind target pin
    if {$kind eq "port"} {
        set buffer [drive_scan_output $target $previous]
        if {$previous_flop ne ""} {
            place_beside $buffer $previous_flop
        }
        return $latch_index
    }
    connect_pin $target $pin $previous
    return $latch_index
}

# Orders the flops with every falling-edge flop ahead of every rising-edge one, so that no flop
# captures on the same edge a bit that its neighbour launched, then by clock tree and by place
# or by name, and fills the
# chains so that their lengths, engines included, differ as little as possible.
proc stitch_scan_chains {by_location} {
    upvar #0 scan_enable enable scan_inputs inputs scan_outputs outputs scan_row_height row_height
    remove_lockup_latches
    set flops [scan_flops]
    connect_scan_enable $flops [chain_input_net $enable]

    set groups [dict create]
    foreach inst $flops {
        lassign [clock_source $inst] root inverted
        dict lappend groups [list [expr {!$inverted}] $root] $inst
    }
    set ordered {}
    foreach key [lsort [dict keys $groups]] {
        set members [dict get $groups $key]
        if {$by_location} {
            set members [location_order $members $row_height]
        }
        lappend ordered {*}[avoid_synchroniser_end $members]
    }

    set chains [llength $inputs]
    set ends {}
    set fixed 0
    foreach input $inputs output $outputs {
        set net [chain_input_net $input]
        set sink [chain_sink $output]
        set engine [engine_on_input $net]
        if {$engine ne ""} {
            lassign $engine engine_inst bit
            set length [engine_chain_length]
            set engine_output [[$engine_inst findITerm scan_out$bit] getNet]
            lappend ends [list $engine_output $sink $length $engine_inst]
        } else {
            set length 0
            lappend ends [list $net $sink 0 ""]
        }
        incr fixed $length
    }
    # Chains that start with an engine end its rising-edge chain there, so they take their share
    # of the chip's flops last, after the falling-edge flops have gone into chains that start at
    # a pad. A falling-edge flop behind an engine's last flop takes the bit in the same cycle,
    # and the chain is one bit short.
    set fill_order {}
    foreach pass {0 1} {
        for {set index 0} {$index < $chains} {incr index} {
            if {([lindex $ends $index 3] ne "") == $pass} {
                lappend fill_order $index
            }
        }
    }
    set target [expr {double([llength $ordered] + $fixed) / $chains}]
    set boundary 0.0
    set start 0
    set latches 0
    set rows {}
    foreach index $fill_order {
        lassign [lindex $ends $index] net sink length source_cell
        set boundary [expr {$boundary + max(0.0, $target - $length)}]
        if {$index == [lindex $fill_order end]} {
            set stop [llength $ordered]
        } else {
            set stop [expr {min([llength $ordered], max($start, int(round($boundary))))}]
        }
        set chain [avoid_synchroniser_end [lrange $ordered $start [expr {$stop - 1}]]]
        set latches [stitch_chain $chain $net $sink $latches $source_cell]
        set first [expr {[llength $chain] ? [[lindex $chain 0] getName] : "-"}]
        set last [expr {[llength $chain] ? [[lindex $chain end] getName] : "-"}]
        dict set rows $index [format "%-6d %10d %12d %8d  %s ... %s" $index [llength $chain] $length \
            [expr {[llength $chain] + $length}] $first $last]
        set start $stop
    }
    set channel [open $::reports/scan_chains.rpt w]
    puts $channel [format "%-6s %10s %12s %8s  %s" chain "own flops" "engine flops" total "first ... last"]
    foreach index [lsort -integer [dict keys $rows]] {
        puts $channel [dict get $rows $index]
    }
    puts $channel "lock-up latches $latches"
    close $channel
}

# Flops on each of an engine's chains, from the engine's views
proc engine_chain_length {} {
    set channel [open $::env(ENGINE_VIEWS)/fit_engine_scan.txt]
    lassign [read $channel] flops chains
    close $channel
    return [expr {$flops / $chains}]
}

proc connect_scan_enable {flops enable_net} {
    foreach inst $flops {
        connect_pin $inst SCE $enable_net
    }
}
