# The base's ECO stage replayed in a folder of its own up to its view after the repairs on the
# extraction, where release 1.1's record reads -2.171 ns at one endpoint, and that view's worst
# setup paths written out. The stage reports its views through total_negative_slack, and the
# second report is that view.
set view_reports 0
proc read_view {args} {
    incr ::view_reports
    if {$::view_reports != 2} return
    set report $::env(BUILD)/reports/base_eco_view.rpt
    report_worst_slack -max -digits 3 > $report
    report_tns -digits 3 >> $report
    # The worst vertex, and the worst path through it
    set vertex [sta::worst_slack_vertex max]
    set pin [$vertex pin]
    set channel [open $report a]
    puts $channel "worst slack vertex [get_full_name $pin] ([get_full_name [$pin instance]], [get_full_name [get_lib_cells -of_objects [$pin instance]]])"
    close $channel
    report_checks -path_delay max -through $pin -fields {slew cap input_pins fanout} -digits 3 >> $report
    report_checks -path_delay max -to $pin -fields {slew cap input_pins fanout} -digits 3 >> $report
    puts [exec cat $report]
    exit 0
}
trace add execution total_negative_slack leave read_view
source $::env(FLOW_DIR)/eco.tcl
error "the ECO stage ended before its view after the repairs on the extraction"
