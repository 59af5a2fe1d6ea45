# Scan flops in place of the plain ones, before the power grid
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/scan_chains.tcl
load_checkpoint $build/2_floorplan.odb

# The chains are linked in name order here, so that every scan pin is driven from the
# start, and again by location once the flops are placed.
scan_replace
stitch_scan_chains 0
file rename -force $reports/scan_chains.rpt $reports/scan_chains_by_name.rpt

check_constrained
write_checkpoint $build/3_scan.odb
