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

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so leaves are clustered by eight.
estimate_parasitics -placement
if {$select_buffer ne "NULL"} {
    set_cts_config -skip_nets [[[$select_buffer findITerm X] getNet] getName]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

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

# The host link select buffer goes back to the root of the host clock tree. The timer gives
# no credit for a shared path where the clock is the data, so the selects share as little as possible.
if {$select_buffer ne "NULL"} {
    set select_input [$select_buffer findITerm A]
    set root [tree_root_net $select_input]
    $select_input disconnect
    $select_input connect $root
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
