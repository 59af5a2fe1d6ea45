# One mode's constraints on the placed design at one corner: setup at slow, hold at fast
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
load_checkpoint $build/6_place.odb
propagate_interface_clocks

estimate_parasitics -placement
check_constrained ${mode}_$corner
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
report_checks -path_delay $check -format full_clock_expanded -group_path_count 3 -digits 3 \
    > $reports/place_${kind}_${mode}_$corner.rpt

# Path objects last only until the next search, so their fields are read at once.
set worst [lindex [find_timing_paths -path_delay $check -sort_by_slack] 0]
set slack [get_property $worst slack]
set from [get_full_name [get_property $worst startpoint]]
set to [get_full_name [get_property $worst endpoint]]
set total [total_negative_slack -$check]
set channel [open $reports/place_modes.rpt a]
puts $channel [format "%-6s %-5s %-6s %9.3f ns  TNS %10.3f ns  %s -> %s" $mode $corner $kind $slack $total $from $to]
close $channel
