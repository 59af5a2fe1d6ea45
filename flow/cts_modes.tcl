# Hold repair in the test modes, each on the tree that the functional repair left
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
load_checkpoint $build/7_cts.odb
set_propagated_clock [all_clocks]
apply_dont_use
ignore_link_outputs

# Shift mode puts core_clk on every domain, so paths between domains that the functional
# constraints bound as crossings become paths of one clock and need hold repair here. The BIST
# mode times the macros' BIST ports at the core clock, for setup too.
estimate_parasitics -placement
if {$mode eq "bist"} {
    repair_timing -setup -setup_margin $setup_margin -max_passes 4 -sequence unbuffer,sizeup,swap,split
}

# In shift the SPI's output flop launches on the falling edge, and its pad must settle before
# the tester's strobe, so a level may repair setup in shift too.
if {$mode eq "shift" && [info exists shift_setup_repair] && $shift_setup_repair} {
    repair_timing -setup -setup_margin $setup_margin -max_passes 4 -sequence unbuffer,sizeup,swap,buffer,split
}

set margin $hold_margin
if {$mode eq "shift" && [info exists shift_hold_margin]} {
    set margin $shift_hold_margin
}
repair_timing -hold -hold_margin $margin -max_buffer_percent 10
repair_timing -hold -hold_margin $margin -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max > $reports/cts_slack_$mode.rpt
report_worst_slack -min >> $reports/cts_slack_$mode.rpt
puts [exec cat $reports/cts_slack_$mode.rpt]
write_checkpoint $build/7_cts.odb
