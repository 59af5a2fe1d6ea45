# Clock trees, then setup and hold repair against the built trees
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
load_checkpoint $build/6_place.odb
apply_dont_use
free_scan_enable

# The host clock net was held unbuffered through placement, and the tree takes it now.
set select_buffer [[ord::get_db_block] findInst host_link_select_buffer]
if {$select_buffer ne "NULL"} {
    [[$select_buffer findITerm A] getNet] setDoNotTouch 0
}
set host_clock_root [[ord::get_db_block] findInst host_clock_root]
if {$host_clock_root ne "NULL"} {
    [[$host_clock_root findITerm X] getNet] setDoNotTouch 0
}

# Spare flops
# A level may take its spare flops off the clock while the tree is built, since the tree
# builder otherwise reaches out to every spare cluster across the die. Each then joins the
# nearest leaf of its tree that has room under the fanout limit.
set spare_flops {}
if {[info exists spare_clock_after_tree] && $spare_clock_after_tree} {
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {![string match spare_* [$inst getName]] || $clock_pin eq "NULL"} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        lappend spare_flops [list $inst [$net getName]]
        $clock_pin disconnect
    }
    puts "spare flops off the clock: [llength $spare_flops]"
}

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so leaves are clustered by eight.
estimate_parasitics -placement
if {$select_buffer ne "NULL"} {
    set skip [list [[[$select_buffer findITerm X] getNet] getName]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match host_link_select_leaf_* [$inst getName]]} {
            lappend skip [[[$inst findITerm X] getNet] getName]
        }
    }
    set_cts_config -skip_nets $skip
}
# Clock gates and macros form a tree of their own, which by default clusters them over the whole
# die. A level may cluster them as tightly as the registers.
set macro_clustering {}
if {[info exists cts_macro_cluster_diameter]} {
    set macro_clustering [list -macro_clustering_size $cts_macro_cluster_size \
        -macro_clustering_max_diameter $cts_macro_cluster_diameter]
}
# A level may give the clock nets the default rule in place of the tree builder's
# double-spacing rule on each tree's root net (cts_ndr).
set ndr_flags {}
if {[info exists cts_ndr]} {
    set ndr_flags [list -apply_ndr $cts_ndr]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$macro_clustering -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets \
    {*}$ndr_flags
set_propagated_clock [all_clocks]

# Spare flops back on the nearest leaf with room
foreach entry $spare_flops {
    lassign $entry inst tree
    set location [$inst getLocation]
    set best ""
    set best_distance 0
    foreach leaf [[ord::get_db_block] getInsts] {
        if {![string match "clkbuf_leaf_*_$tree*" [$leaf getName]]} continue
        set leaf_net [[$leaf findITerm X] getNet]
        if {[llength [$leaf_net getITerms]] > 8} continue
        set leaf_location [$leaf getLocation]
        set distance [expr {abs([lindex $leaf_location 0] - [lindex $location 0]) + abs([lindex $leaf_location 1] - [lindex $location 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_net
            set best_leaf $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $tree has room for spare flop [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    # A spare flop far from every leaf with room moves beside the leaf, with a tie cell of its
    # own, since its clock wire would load the leaf. Left in place, one leaf drove three clock
    # gates of the record FIFO and two spare flops 800 um away: 0.80 pF and 1.69 ns at global
    # routing, and hold repair put 2,350 delay cells into the middle band (run fifth-6).
    set block [ord::get_db_block]
    set limit [expr {[info exists spare_clock_max_distance] ? $spare_clock_max_distance : 1e9}]
    if {$best_distance > $limit * [$block getDbUnitsPerMicron]} {
        set leaf $best_leaf
        lassign [$leaf getLocation] x y
        $inst setLocation $x $y
        set tied {}
        set old_net ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            lappend tied $iterm
            set old_net $net
        }
        set tie_name [$inst getName]_tie
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $tie_name]
        set tie_net [odb::dbNet_create $block [$inst getName]_low]
        [$tie findITerm L_LO] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        foreach iterm $tied {
            $iterm disconnect
            $iterm connect $tie_net
        }
        global_connect
        $tie setDoNotTouch 1
        # A tie cell left without a load goes.
        if {$old_net ne ""} {
            set loads 0
            set drivers {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } else {
                    lappend drivers [$iterm getInst]
                }
            }
            if {$loads == 0} {
                foreach driver $drivers {
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $old_net
            }
        }
        puts "spare flop [$inst getName] moved [expr {$best_distance / [$block getDbUnitsPerMicron]}] um to [$leaf getName]"
    }
}

# Engine clock taps
# The engines' own trees take about 1.6 ns, which the tree builder does not take from the
# chip's tree. Each engine's clock pin therefore leaves its leaf buffer and gets a tap of its
# own from the tree's root net, so that the engine's flops see the clock about when the chip's do.
proc tree_root_net {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(clkbuf|clkload|delaybuf)} [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fit_engine"} continue
    set clock_pin [$inst findITerm clk]
    set net [tree_root_net $clock_pin]
    set tap [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $engine_clock_tap] [$inst getName]_clock_tap]
    set tap_net [odb::dbNet_create [ord::get_db_block] [$inst getName]_clock_tap]
    $tap_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $tap_net
    [$tap findITerm X] connect $tap_net
    [$tap findITerm A] connect $net
    set box [$clock_pin getBBox]
    $tap setLocation [$box xMin] [expr {[$box yMax] + 5000}]
    $tap setPlacementStatus PLACED
    puts "engine clock tap: [$inst getName] from [$net getName]"
}

# Early clock taps
# The template macros' clock gates leave their leaf buffers for a tap of their own on the tree's
# root net. A template macro's read data takes 5.5 ns to appear and then crosses to the engines,
# whose tap is about 1.5 ns ahead of the leaves (run third-2: -0.95 ns with the gate on a leaf).
# Taps for the test clock muxes' core_clk inputs, tried against the shift mode's port skew, put
# the other domains' flops ahead of the core_clk flops in shift, and hold repair there then
# added 672 delay cells, some on functional paths that lost 2.5 ns of setup (run fourth-1).
if {[info exists early_clock_pins]} {
    set block [ord::get_db_block]
    set taps 0
    foreach pattern $early_clock_pins {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            error "early clock taps: $pattern names no pin"
        }
        foreach pin $pins {
            set full_name [get_full_name $pin]
            set split [string last / $full_name]
            set inst [$block findInst [string range $full_name 0 [expr {$split - 1}]]]
            set clock_pin [$inst findITerm [string range $full_name [expr {$split + 1}] end]]
            set net [tree_root_net $clock_pin]
            set tap [odb::dbInst_create $block [[ord::get_db] findMaster $early_clock_tap] early_clock_tap_$taps]
            set tap_net [odb::dbNet_create $block early_clock_tap_$taps]
            $tap_net setSigType CLOCK
            $clock_pin disconnect
            $clock_pin connect $tap_net
            [$tap findITerm X] connect $tap_net
            [$tap findITerm A] connect $net
            lassign [$inst getLocation] x y
            $tap setLocation $x $y
            $tap setPlacementStatus PLACED
            puts "early clock tap: [$inst getName]/[[$clock_pin getMTerm] getName] from [$net getName]"
            incr taps
        }
    }
}

# Inverted clock nets
# The tree builder stops at an inverter that drives falling-edge flops straight from a leaf,
# and at u_adc_capture one drove 22 clock pins at 0.96 ns of slew, 1 ns after the rising-edge
# flops of its port (run third-2). Such an inverter moves to the root net of its tree, and its
# pins are split by place into groups, each behind a buffer.
if {[info exists inverted_clock_buffer]} {
    set block [ord::get_db_block]
    set groups 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set clock_pins {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend clock_pins $iterm
            }
        }
        if {[llength $clock_pins] <= $inverted_clock_group} continue
        set input [$inst findITerm A]
        set root [tree_root_net $input]
        $input disconnect
        $input connect $root
        $inst swapMaster [[ord::get_db] findMaster $inverted_clock_inverter]
        set keyed {}
        foreach iterm $clock_pins {
            lassign [[$iterm getInst] getLocation] x y
            lappend keyed [list $x $y $iterm]
        }
        set keyed [lsort -integer -index 0 $keyed]
        for {set first 0} {$first < [llength $keyed]} {incr first $inverted_clock_group} {
            set members [lrange $keyed $first [expr {$first + $inverted_clock_group - 1}]]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $inverted_clock_buffer] inverted_clock_buffer_$groups]
            set net [odb::dbNet_create $block inverted_clock_$groups]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$output getNet]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            incr groups
        }
        puts "inverted clock: [$inst getName] moved to [$root getName], [llength $clock_pins] pins behind buffers"
    }

    # An inverter that starts a tree of its own stays where the placer put it, on a leaf of the
    # tree it inverts. The host clock's inverter for the DDR launch flops sat on a leaf in the
    # middle band, an inv_1 driving 750 um back to its tree by the east pads: 2.36 ns of slew at
    # slow, and the falling-edge flops behind it up to 4.5 ns late in shift (run seventh-1). It
    # moves to the root net of its tree, beside its tree's first buffer, at the larger size.
    foreach inst [$block getInsts] {
        if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} continue
        set input [$inst findITerm A]
        set root [tree_root_net $input]
        if {$root eq [$input getNet]} continue
        $input disconnect
        $input connect $root
        $inst swapMaster [[ord::get_db] findMaster $inverted_clock_inverter]
        lassign [[lindex $loads 0] getLocation] x y
        $inst setLocation $x $y
        puts "inverted clock: [$inst getName] moved to [$root getName], beside [[lindex $loads 0] getName]"
    }
}

# The host link select buffer goes back to the root of the host clock tree. The timer gives
# no credit for a shared path where the clock is the data, so the selects share as little as possible.
if {$select_buffer ne "NULL"} {
    set select_input [$select_buffer findITerm A]
    set root [tree_root_net $select_input]
    $select_input disconnect
    $select_input connect $root
}

# Root buffers at the clock pads
# The taps above join each tree's root net after the tree builder has repaired it, so the
# pad's input cell drives them across the die. On run tenth-2's chip the builder's own repair
# had put a buf_16 on that net, which then drove the taps at 0.40 ns of slew; on the eleventh
# pass's first trial it had not, and the pad drove eight taps over 1.5 pF at 3.8 ns of slew
# after global routing. A level names each clock port whose pad gets a buffer of its own
# beside it (clock_pad_roots), which takes every load of the pad's net.
if {[info exists clock_pad_roots]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach {port master} $clock_pad_roots {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "clock pad roots: no port $port"
        }
        set pad ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                set pad [$iterm getInst]
            }
        }
        if {$pad eq ""} {
            error "clock pad roots: no pad on $port"
        }
        set pad_output [$pad findITerm p2c]
        set net [$pad_output getNet]
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_pad_root]
        set root_net [odb::dbNet_create $block ${port}_pad_root]
        $root_net setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $root_net
            }
        }
        [$root findITerm A] connect $net
        [$root findITerm X] connect $root_net
        set box [$pad_output getBBox]
        $root setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}] \
            [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
        $root setPlacementStatus PLACED
        puts "clock pad root: $port behind [$root getName] ($master), [llength [$root_net getITerms]] pins"
    }
    global_connect
}

# Wide tree nets
# The tree builder can hang more buffers on one net than the kit's fanout limit of 8 allows: at
# the chip, the SPI clock's root drove its sixteen level-4 buffers (run seventh-2). Such a net's
# loads are split by place into groups of eight, each behind a buffer like its driver.
set block [ord::get_db_block]
set splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set members [lrange $loads $first [expr {$first + 7}]]
        set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_buffer_$splits]
        set split_net [odb::dbNet_create $block clock_split_$splits]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $split_net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $split_net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr splits
    }
    puts "wide clock net [$net getName]: [llength $loads] loads split behind buffers"
}
global_connect
detailed_placement

# Constraints again
# Port budgets count from the registers' mean clock arrival once the tree is built, so the
# constraints are read again now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
free_scan_enable
ignore_link_outputs

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt

# Repair
repair_timing -setup -setup_margin $setup_margin -max_passes 6 -sequence unbuffer,sizeup,swap,buffer,split
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -max_passes 2 -sequence unbuffer,sizeup,swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack.rpt
report_worst_slack -min >> $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt
puts [exec cat $reports/cts_slack.rpt]
write_checkpoint $build/7_cts.odb
