# Metal fill, antenna check, the final database, netlist and DEF, and extraction
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set ::clock_tree_built 1
load_checkpoint $build/10_eco.odb
set_propagated_clock [all_clocks]

# Metal fill
# The kit platform's fill rules place Metal1 to TopMetal2 fill outside the cells and routes.
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
# TopMetal2 above the engine belongs to the chip, whose supply straps cross the engine there and
# whose own fill completes the layer's density over it. Fill that the engine drew on TopMetal2
# would lie under those straps, closer than the 3 um of rule TM2Fil.c, so the engine keeps none.
if {$level eq "fit_engine"} {
    set top_fill {}
    foreach fill [[ord::get_db_block] getFills] {
        if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
            lappend top_fill $fill
        }
    }
    foreach fill $top_fill {
        odb::dbFill_destroy $fill
    }
    puts "fill: [llength $top_fill] TopMetal2 shapes taken out, the chip fills that layer"
}

# Antennas
check_antennas -report_file $reports/antenna.rpt
global_connect
check_supply_pins

# A net named like an instance reads as that instance in the Verilog netlist and the SPEF, which
# Yosys refuses and OpenSTA misreads; the engines' clock taps at the chip name their nets so.
# Such a net takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "net [$net getName] renamed [$net getName]_net"
        $net rename [$net getName]_net
    }
}

# Outputs
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_checkpoint $build/final.odb
write_def $build/final.def
set physical_cells {}
foreach master [get_lib_cells -quiet {*/sg13g2_fill_* */sg13g2_Filler* */sg13g2_Corner */bondpad_*}] {
    lappend physical_cells [get_name $master]
}
write_verilog -remove_cells $physical_cells $build/final.v
exec klayout -b -r $::env(FLOW_DIR)/layout_image.py -rd def_file=$build/final.def \
    -rd image=$reports/final.png -rd lefs=[join [lmap lef $lef_files {file normalize $lef}]] >@ stdout 2>@ stderr

# Parasitics
# One extraction at nominal RC serves the engine's views and the flow's own reports. Sign-off
# extracts each corner itself.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_worst_slack -max > $reports/final_slack.rpt
report_worst_slack -min >> $reports/final_slack.rpt
report_tns >> $reports/final_slack.rpt
puts [exec cat $reports/final_slack.rpt]
