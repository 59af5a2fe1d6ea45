# Global placement, scan chains by location, and electrical repair
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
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
            }
        }
    }
    set host_clock_net [[lindex $select_pins 0] getNet]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $link_select_buffer] host_link_select_buffer]
    set select_net [odb::dbNet_create $block host_link_select]
    [$driver findITerm A] connect $host_clock_net
    [$driver findITerm X] connect $select_net
    foreach iterm $select_pins {
        $iterm disconnect
        $iterm connect $select_net
    }
    set pad [pad_of_port host_clk]
    $driver setLocation [expr {[$core xMax] - 20000}] [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
    $driver setPlacementStatus PLACED
    global_connect
    $select_net setDoNotTouch 1
    # The host clock net is left unbuffered until the tree is built, which then takes it.
    $host_clock_net setDoNotTouch 1
    puts "host link select: [llength $select_pins] mux selects on [$select_net getName]"
}

estimate_parasitics -placement
repair_design
global_connect
write_checkpoint $build/5_global_place.odb
