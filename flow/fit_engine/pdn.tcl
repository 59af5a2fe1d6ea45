# fit_engine power grid: Metal1 rails under TopMetal1 straps, which are the block's supply pins
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/fit_engine/settings.tcl
load_checkpoint $build/3_scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing 4.0 \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
write_checkpoint $build/4_pdn.odb
