# Host link window at one corner, with out_clk's select delay and edge mux as given
# (LINK_DELAY, LINK_MUX), on the ECO's result and its extraction
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/eco_repairs.tcl
set ::clock_tree_built 1
read_db $::env(ECO_DB)
set_parasitic_rc
set block [ord::get_db_block]

# The change goes in before the constraints are read, since out_clk's latency as a generated
# clock is found when they are.
link_clock_cells $::env(LINK_DELAY) $::env(LINK_MUX)
read_constraints
set_propagated_clock [all_clocks]
read_spef [corner_spef $::env(ECO_SPEF) $::env(CORNER)]

set setup 1e9
set hold 1e9
foreach port [get_ports $link_data_ports] {
    set setup [expr {min($setup, [get_property $port slack_max])}]
    set hold [expr {min($hold, [get_property $port slack_min])}]
}
puts [format "link %s %s %s setup %.4f hold %.4f" $::env(CORNER) $::env(LINK_DELAY) $::env(LINK_MUX) $setup $hold]
