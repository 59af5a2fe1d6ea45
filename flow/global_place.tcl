# Global placement, scan chains by location, and electrical repair
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
load_checkpoint $build/4_pdn.odb
apply_dont_use
propagate_interface_clocks
free_scan_enable

# The engine's ports get buffers; the chip's ports are its pads.
if {$level eq "fit_engine"} {
    buffer_ports
}

global_placement -density $place_density -timing_driven

# Host link launch cells at their pads
# Each east output's test mux, edge mux and flop pair move to the core edge beside its pad,
# so that every bit sees the same short path into its pad. Legalisation places them.
if {[info exists pad_launch_ports]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach port [get_ports $pad_launch_ports] {
        set pad [pad_of_port [get_name $port]]
        foreach iterm [[unbuffered_net [[$pad findITerm c2p] getNet]] getITerms] {
            if {[$iterm isOutputSignal]} {
                set test_mux [$iterm getInst]
            }
        }
        set cells [list $test_mux]
        foreach iterm [[unbuffered_net [[$test_mux findITerm A0] getNet]] getITerms] {
            if {[$iterm isOutputSignal]} {
                set edge_mux [$iterm getInst]
            }
        }
        lappend cells $edge_mux
        foreach pin {A0 A1} {
            foreach iterm [[unbuffered_net [[$edge_mux findITerm $pin] getNet]] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend cells [$iterm getInst]
                }
            }
        }
        set y [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
        set x [expr {[$core xMax] - 20000}]
        foreach cell $cells {
            $cell setLocation $x $y
            set x [expr {$x - [[$cell getMaster] getWidth]}]
        }
    }
}

# Scan chains by location
stitch_scan_chains 1

estimate_parasitics -placement
repair_design
global_connect
write_checkpoint $build/5_global_place.odb
