# Metal fill, antenna check, the final database, netlist and DEF, and extraction
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
set ::clock_tree_built 1
load_checkpoint $build/10_eco.odb
set_propagated_clock [all_clocks]

# Metal fill
# The kit platform's fill rules place Metal1 to TopMetal2 fill outside the cells and routes.
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
# The engine brings its own fill in its GDS, and its abstract has no TopMetal2 obstruction, so
# the fill above placed TopMetal2 squares over the engines that met the engines' own: where the
# engine was checked flat with the chip (trial thirteenth-0), 4,119 TM2Fil.a1 and 1,204 TM2Fil.c
# markers, all inside the engines' outlines. On run thirteenth-2's chip, 4,484 fill shapes lay
# over the engines, all on TopMetal2. Fill over an engine's outline is taken out again.
set block [ord::get_db_block]
set outlines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fit_engine"} {
        lappend outlines [$inst getBBox]
    }
}
set over_blocks {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    foreach outline $outlines {
        if {[$rect xMax] > [$outline xMin] && [$rect xMin] < [$outline xMax]
            && [$rect yMax] > [$outline yMin] && [$rect yMin] < [$outline yMax]} {
            lappend over_blocks $fill
            break
        }
    }
}
foreach fill $over_blocks {
    odb::dbFill_destroy $fill
}
puts "fill: [llength $over_blocks] shapes over [llength $outlines] engines taken out"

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
