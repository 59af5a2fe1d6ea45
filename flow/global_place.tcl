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

# Scan chains by location
stitch_scan_chains 1

estimate_parasitics -placement
repair_design
global_connect
write_checkpoint $build/5_global_place.odb
