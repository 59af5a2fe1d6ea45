# One mode's constraints on a stage's database at one corner: setup at slow, hold at fast
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]

# After the tree, the clocks are propagated and the port budgets count from its arrivals.
set placed [expr {$stage in {6_place}}]
if {!$placed} {
    set ::clock_tree_built 1
}
load_checkpoint $build/$stage.odb
if {$placed} {
    propagate_interface_clocks
} else {
    set_propagated_clock [all_clocks]
}

if {$stage in {6_place 7_cts}} {
    estimate_parasitics -placement
} elseif {$stage eq "8_global_route"} {
    estimate_parasitics -global_routing
} else {
    read_spef $build/final.spef
}
check_constrained ${mode}_$corner
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set prefix [regsub {^\d+_} $stage ""]
report_checks -path_delay $check -format full_clock_expanded -group_path_count 5 -digits 3 \
    > $reports/${prefix}_${kind}_${mode}_$corner.rpt

# Path objects last only until the next search, so their fields are read at once.
set worst [lindex [find_timing_paths -path_delay $check -sort_by_slack] 0]
set slack [get_property $worst slack]
set from [get_full_name [get_property $worst startpoint]]
set to [get_full_name [get_property $worst endpoint]]
set total [total_negative_slack -$check]
set channel [open $reports/${prefix}_modes.rpt a]
puts $channel [format "%-6s %-5s %-6s %9.3f ns  TNS %10.3f ns  %s -> %s" $mode $corner $kind $slack $total $from $to]
close $channel
