# Host link window at one corner, with out_clk's select delay and edge mux as given
# (LINK_DELAY, LINK_MUX), on the ECO's result and its extraction.
# The select leaves that drive data muxes only are sized here too. At slow the session picks
# each such leaf's size from link_leaf_sizes for the largest least margin and prints them; at
# fast it takes the sizes that the slow session chose (LINK_LEAVES).
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/eco_repairs.tcl
set ::clock_tree_built 1
read_db $::env(ECO_DB)
set_parasitic_rc
set block [ord::get_db_block]

# The change goes in before the constraints are read, since out_clk's latency as a generated
# clock is found when they are. The leaf in front of out_clk's select is therefore left as it
# is, and only the data leaves are sized once the constraints are in.
set data_leaves [link_data_leaves]
link_clock_cells $::env(LINK_DELAY) $::env(LINK_MUX)
read_constraints
set_propagated_clock [all_clocks]
read_spef [corner_spef $::env(ECO_SPEF) $::env(CORNER)]

proc link_margins {} {
    set setup 1e9
    set hold 1e9
    foreach port [get_ports $::link_data_ports] {
        set setup [expr {min($setup, [get_property $port slack_max])}]
        set hold [expr {min($hold, [get_property $port slack_min])}]
    }
    return [list $setup $hold]
}

proc size_leaf {leaf master} {
    replace_cell [get_cells $leaf] [lindex [get_lib_cells */$master] 0]
}

if {[info exists ::env(LINK_LEAVES)]} {
    foreach {leaf master} $::env(LINK_LEAVES) {
        size_leaf $leaf $master
    }
} elseif {[info exists link_leaf_sizes]} {
    # Every combination of the data leaves' sizes is timed, since each leaf's input load also
    # moves the others and out_clk: tuned one leaf at a time on run eleventh-2's chip, the
    # sizes stopped at a least margin of -0.036 ns where one combination gave +0.005 ns.
    set combinations {{}}
    foreach leaf $data_leaves {
        set longer {}
        foreach combination $combinations {
            foreach master $link_leaf_sizes {
                lappend longer [list {*}$combination $leaf $master]
            }
        }
        set combinations $longer
    }
    set best {}
    set best_least -1e9
    foreach combination $combinations {
        foreach {leaf master} $combination {
            size_leaf $leaf $master
        }
        set least [tcl::mathfunc::min {*}[link_margins]]
        if {$least > $best_least + 0.0005} {
            set best $combination
            set best_least $least
        }
    }
    foreach {leaf master} $best {
        size_leaf $leaf $master
    }
}
set leaves {}
foreach leaf $data_leaves {
    lappend leaves $leaf [get_property [get_cells $leaf] ref_name]
}
lassign [link_margins] setup hold
puts [format "link %s %s %s setup %.4f hold %.4f" $::env(CORNER) $::env(LINK_DELAY) $::env(LINK_MUX) $setup $hold]
puts "link leaves $leaves"
