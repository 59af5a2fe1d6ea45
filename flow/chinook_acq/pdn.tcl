# chinook_acq power grid: core ring from the pads, TopMetal straps, and macro grids
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/chinook_acq/settings.tcl
load_checkpoint $build/3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring takes the VDD and VSS pads' core pins. TopMetal1 straps run north-south and
# TopMetal2 straps east-west, and both reach down to the Metal1 rails.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The macros' supply pins run north-south on Metal4, and on the template macros VDD and
# VDDARRAY each cover only part of the height. Metal5 straps across each macro meet them and
# the TopMetal1 straps above, closer together on the short template macros.
foreach {grid master pitch} [list \
        histogram RM_IHPSG13_2P_512x32_c2_bm_bist $sram_strap_pitch \
        template RM_IHPSG13_1P_64x64_c2_bm_bist $template_strap_pitch] {
    define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid $grid -layer Metal5 -width $sram_strap_width -pitch $pitch \
        -offset [expr {$pitch / 4}]
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# Engine grids
# Each engine's supply pins are its TopMetal1 straps, which the chip's TopMetal2 straps cross.
define_pdn_grid -name engine -macro -cells fit_engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
write_checkpoint $build/4_pdn.odb
