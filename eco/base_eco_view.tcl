# The base's ECO stage replayed in a folder of its own up to its view after the repairs on the
# extraction, where release 1.1's record reads -2.171 ns at one endpoint, and that view's worst
# setup paths written out. The stage reports its views through total_negative_slack, and the
# second report is that view.
set view_reports 0
proc read_view {args} {
    incr ::view_reports
    if {$::view_reports != 2} return
    set report $::env(BUILD)/reports/base_eco_view.rpt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins nets fanout} -digits 3 > $report
    report_tns -digits 3 >> $report
    puts [exec cat $report]
    exit 0
}
trace add execution total_negative_slack leave read_view
source $::env(FLOW_DIR)/eco.tcl
error "the ECO stage ended before its view after the repairs on the extraction"
