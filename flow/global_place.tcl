# Global placement, scan chains by location, and electrical repair
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
load_checkpoint $build/4_pdn.odb
apply_dont_use
propagate_interface_clocks
free_scan_enable

# The engine's ports get buffers; the chip's ports are its pads.
if {$level eq "fit_engine"} {
    buffer_ports
}

global_placement -density $place_density -timing_driven
set block [ord::get_db_block]
set core [$block getCoreArea]

# Host link launch cells at their pads
# Each east output's test mux, edge mux and flop pair move to the core edge beside its pad,
# so that every bit sees the same short path into its pad. Legalisation places them.
if {[info exists pad_launch_ports]} {
    foreach port [get_ports $pad_launch_ports] {
        set pad [pad_of_port [get_name $port]]
        foreach iterm [[unbuffered_net [[$pad findITerm c2p] getNet]] getITerms] {
            if {[$iterm isOutputSignal]} {
                set test_mux [$iterm getInst]
            }
        }
        set cells [list $test_mux]
        foreach iterm [[unbuffered_net [[$test_mux findITerm A0] getNet]] getITerms] {
            if {[$iterm isOutputSignal]} {
                set edge_mux [$iterm getInst]
            }
        }
        lappend cells $edge_mux
        foreach pin {A0 A1} {
            foreach iterm [[unbuffered_net [[$edge_mux findITerm $pin] getNet]] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend cells [$iterm getInst]
                }
            }
        }
        set y [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
        set x [expr {[$core xMax] - 20000}]
        foreach cell $cells {
            $cell setLocation $x $y
            set x [expr {$x - [[$cell getMaster] getWidth]}]
        }
    }
}

# Clock gates at their registers
# The placer leaves a clock gate beside its enable logic, which for a histogram copy is a band
# channel away from its 400 flops, and the gated tree then crosses the band's macro row many
# times through its gap. A level may move each large gate to the middle of its flops, where
# legalisation finds it a place, so that the gated tree stays in the channel.
if {[info exists clock_gate_min_sinks]} {
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} continue
        set sinks 0
        set x 0.0
        set y 0.0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr sinks
        }
        if {$sinks < $clock_gate_min_sinks} continue
        $inst setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
        puts "clock gate [$inst getName] moved to its $sinks registers"
    }
}

# Scan chains by location
stitch_scan_chains 1

# The scan inputs reach their chains only now, after the ports were buffered, so each gets
# its own buffer at the port.
if {$level eq "fit_engine"} {
    foreach port [get_ports scan_in*] {
        set bterm [$block findBTerm [get_name $port]]
        set port_net [$bterm getNet]
        set name [string map {[ _ ] ""} [get_name $port]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
        set chain_net [odb::dbNet_create $block ${name}_buffered]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $chain_net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $chain_net
        set box [$bterm getBBox]
        $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}] \
            [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
        $buffer setPlacementStatus PLACED
    }
    global_connect
}

# Host link select net
# The edge mux selects are host_clk itself, and every pad bit and out_clk change when they
# switch. One buffer beside the host_clk pad drives all of them on a net of their own, which
# the tree builder and the repairs leave alone, so that the bits see the same select arrival.
if {[info exists pad_launch_ports]} {
    set select_pins {}
    set delayed_pins {}
    foreach port [get_ports $pad_launch_ports] {
        set pad [pad_of_port [get_name $port]]
        foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set test_mux [$iterm getInst]
            }
        }
        [[$pad findITerm c2p] getNet] setDoNotTouch 1
        [[$test_mux findITerm A0] getNet] setDoNotTouch 1
        foreach iterm [[[$test_mux findITerm A0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend select_pins [[$iterm getInst] findITerm S]
                if {[info exists link_clock_port] && [get_name $port] eq $link_clock_port} {
                    lappend delayed_pins [[$iterm getInst] findITerm S]
                }
            }
        }
    }
    if {[info exists link_clock_port] && [llength $delayed_pins] != 1} {
        error "host link select: $link_clock_port has [llength $delayed_pins] edge mux selects, not one"
    }
    set host_clock_net [[lindex $select_pins 0] getNet]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $link_select_buffer] host_link_select_buffer]
    set select_net [odb::dbNet_create $block host_link_select]
    [$driver findITerm A] connect $host_clock_net
    [$driver findITerm X] connect $select_net
    set pad [pad_of_port host_clk]
    set x [expr {[$core xMax] - 20000}]
    $driver setLocation $x [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
    $driver setPlacementStatus PLACED

    # The selects span the whole east row. From one buffer, the far bits' selects read 0.45 ns
    # slower than out_clk's at placement, and the buffer broke the fanout limit of 8 (run third-2).
    # They are split by place into groups, each behind a leaf buffer of its own.
    set keyed {}
    foreach iterm $select_pins {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        lappend keyed [list $pin_y $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $keyed] + $link_select_group - 1) / $link_select_group}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $link_select_leaf] host_link_select_leaf_$group]
        set leaf_net [odb::dbNet_create $block host_link_select_$group]
        [$leaf findITerm A] connect $select_net
        [$leaf findITerm X] connect $leaf_net
        set sum 0
        foreach member $members {
            lassign $member pin_y iterm
            $iterm disconnect
            $iterm connect $leaf_net
            incr sum $pin_y
        }
        $leaf setLocation $x [expr {$sum / [llength $members]}]
        $leaf setPlacementStatus PLACED
        $leaf_net setDoNotTouch 1
    }

    # The forwarded clock's own select comes a little after its leaf (link_clock_delay).
    foreach iterm $delayed_pins {
        set leaf_net [$iterm getNet]
        $leaf_net setDoNotTouch 0
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $link_clock_delay] host_link_clock_delay]
        set delay_net [odb::dbNet_create $block host_link_clock_select]
        $iterm disconnect
        $iterm connect $delay_net
        [$delay findITerm A] connect $leaf_net
        [$delay findITerm X] connect $delay_net
        $delay setLocation {*}[[$iterm getInst] getLocation]
        $delay setPlacementStatus PLACED
        global_connect
        $delay setDoNotTouch 1
        $delay_net setDoNotTouch 1
        $leaf_net setDoNotTouch 1
        puts "host link select: $link_clock_port's select behind $link_clock_delay"
    }
    global_connect
    $select_net setDoNotTouch 1
    puts "host link select: [llength $select_pins] mux selects behind $groups leaf buffers"

    # Host clock root
    # Until the tree is built, the host clock net carries every host_clk flop, and the clock mux
    # ahead of the select buffer read 2.2 ns at placement against 0.7 ns with the tree (run
    # third-2). The link outputs take that delay as data, so the flops move behind a root buffer
    # of their own beside the mux, where the tree builder starts.
    foreach iterm [$host_clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set mux [$iterm getInst]
        }
    }
    # The mux moves beside the select buffer at the host_clk pad. The placer had left it beside
    # the pad in run tenth-2 but 560 um into the core in the eleventh pass's first trial, where
    # the pad and the mux then drove 0.32 and 0.31 pF, the host clock came 1.5 ns later, and
    # 5% OCV on that delay closed the link's window (-0.17 ns setup and -0.04 ns hold at one
    # output on the ECO's extraction).
    $mux setLocation [expr {$x - 20000}] [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $host_clock_root_buffer] host_clock_root]
    set root_net [odb::dbNet_create $block host_clock_root]
    $root_net setSigType CLOCK
    foreach iterm [$host_clock_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $driver} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    [$root findITerm A] connect $host_clock_net
    [$root findITerm X] connect $root_net
    lassign [$mux getLocation] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    global_connect

    # The host clock nets are left unbuffered until the tree is built, which then takes them.
    $host_clock_net setDoNotTouch 1
    $root_net setDoNotTouch 1
}

# Spare cells, after the chains are stitched so that no chain takes a spare flop
place_spare_cells

# Held by case analysis, the test_mode pad's net is left as one net by the repair, and it
# reaches every test mux and clock gate on the die (6.4 ns of slew at sign-off, run third-2).
# Its case analysis is lifted for this repair, so that the net gets buffers.
if {[llength [get_ports -quiet test_mode]] > 0} {
    unset_case_analysis [get_ports test_mode]
}
estimate_parasitics -placement
repair_design
global_connect
write_checkpoint $build/5_global_place.odb
