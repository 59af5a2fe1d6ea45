# One test mode on the routed database for the ECO: hold misses at the fast corner, or the
# registers whose clock comes late at the slow one
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/eco_repairs.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
# The routed database and its extraction, or the ECO's own result in a routed pass (ECO_DB)
set database $build/9_route.odb
set extraction $build/eco_before.spef
if {[info exists ::env(ECO_DB)]} {
    set database $::env(ECO_DB)
    set extraction $::env(ECO_SPEF)
}
load_checkpoint $database
set_propagated_clock [all_clocks]
apply_dont_use
read_spef [corner_spef $extraction $::env(CORNER)]

# The ECO's own sizes by name, which the test modes see first
apply_level_sizes

# Endpoints within the hold margin, with their slack and the cell input pins along the path,
# from its start to the endpoint, where the ECO may put its delay cells
if {$::env(CORNER) eq "fast"} {
    set channel [open $build/eco_hold_$mode.txt w]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        # The path's pins run from the endpoint back to the clock source; the data path ends at
        # the launching register's clock pin.
        set inputs {}
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            if {[regexp {/([AB]_)?(CLK|GATE)$} $name]} break
            if {[get_property $pin direction] eq "input" && [string first / $name] >= 0} {
                lappend inputs $name
            }
        }
        puts $channel [list [get_full_name [$path_end pin]] [format %.4f [get_property $path_end slack]] {*}$inputs]
    }
    close $channel
    puts "$mode: [exec wc -l < $build/eco_hold_$mode.txt] endpoints within the hold margin at fast"
    exit
}

# Registers later than the clock's mean by more than the target, with the excess. A clock
# pin's latency is its earlier edge, so that registers behind an inverted branch count alike.
proc clock_pin_arrival {pin} {
    set arrivals {}
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival ne "INF" && $arrival ne "-INF"} {
            lappend arrivals $arrival
        }
    }
    return [expr {[llength $arrivals] ? [tcl::mathfunc::min {*}$arrivals] : ""}]
}
worst_slack -max
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[is_macro_pin $pin]} continue
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {$eco_skew_clock ni $clocks} continue
    set arrival [clock_pin_arrival $pin]
    if {$arrival ne ""} {
        lappend arrivals [list [get_full_name $pin] $arrival]
    }
}
set sum 0.0
foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]
# Registers within eco_skew_watch of the target are listed too, with a negative excess, so that
# the ECO's later clock sizing keeps them from becoming the latest (run ninth-2: a copy B
# register that was not listed came to 1.227 ns in shift after the clock sizing for setup).
set watch [expr {[info exists eco_skew_watch] ? $eco_skew_watch : 0.0}]
set channel [open $build/eco_late_$mode.txt w]
set count 0
set watched 0
foreach item $arrivals {
    lassign $item name arrival
    if {$arrival > $mean + $eco_skew_target - $watch} {
        puts $channel [format "%s %.4f" $name [expr {$arrival - $mean - $eco_skew_target}]]
        incr watched
        if {$arrival > $mean + $eco_skew_target} {
            incr count
        }
    }
}
close $channel
set earliest [lindex [lsort -real -index 1 $arrivals] 0]
puts [format "%s: %d of %d registers later than the mean of %.3f ns by more than %.2f ns (%d listed), earliest %s at %.3f ns" \
    $mode $count [llength $arrivals] $mean $eco_skew_target $watched {*}$earliest]
