# Hand-off views of a level's final layout, one view per session
source $::env(FLOW_DIR)/common.tcl
set view $::env(VIEW)
set handoff $::env(HANDOFF)
file mkdir $handoff

# A driving cell on the inputs would be counted into every arc of the timing model.
if {$view eq "lib"} {
    rename set_driving_cell ::flow_set_driving_cell
    proc set_driving_cell {args} {}
}

# The corner's own extraction is read before the constraints, because the port budgets in
# them are measured against the mean clock arrival of the routed tree.
set ::clock_tree_built 1
read_db $build/final.odb
set_parasitic_rc
if {$view ne "lef"} {
    utl::teeStringBegin
    read_spef $::env(SPEF)
    set text [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING [^\]]+\].*$} $text warning]} {
        error "parasitics: $warning"
    }
}
read_constraints
set_propagated_clock [all_clocks]

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
} elseif {$view eq "lib"} {
    rename set_driving_cell {}
    rename ::flow_set_driving_cell set_driving_cell
    set corner $::env(CORNER)
    write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib
} elseif {$view eq "sdc"} {
    # The mode's constraints as the timer holds them, with every budget resolved, so that the
    # file reads without the project's scripts.
    set mode $::env(MODE)
    write_sdc -no_timestamp $handoff/$level.$mode.sdc
    report_worst_slack -max
    report_worst_slack -min
} else {
    error "unknown view $view"
}
