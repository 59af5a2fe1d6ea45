# What-if timing of the chip's last ECO changes
#
# Times a final chip database on the inputs that sign-off's timing sessions read (the kit's
# standard cells, pads and SRAMs, the engine's Liberty view, sign-off's per-corner SPEF and the
# mode's SDC, every clock propagated), once as built or once with the ECO stage's last changes
# made first (the single-load buffers that short_buffers in flow/eco_repairs.tcl finds with the
# chip's eco_bypass_* settings, taken out by its bypass_buffer). A changed cell keeps the
# extracted nets around it; a net that a change extends has no wire, so a figure is an
# estimate until the changes are routed and extracted.
#
# This is an analysis, not a check: it prints figures and passes no judgement.
#
#   WHATIF_CORNER=slow|typ|fast WHATIF_MODE=func|shift|bist [WHATIF_CHANGES=1] \
#       openroad -no_init -no_splash -exit scripts/eco_whatif.tcl
#
# Optional: WHATIF_BUILD (default build), WHATIF_ODB (default the sign-off layout's final.odb).
set build [expr {[info exists ::env(WHATIF_BUILD)] ? $::env(WHATIF_BUILD) : "build"}]
set signoff_out $build/signoff/chinook_acq
set odb [expr {[info exists ::env(WHATIF_ODB)] ? $::env(WHATIF_ODB) : "$signoff_out/layout/final.odb"}]
set corner $::env(WHATIF_CORNER)
set mode $::env(WHATIF_MODE)
set changes [expr {[info exists ::env(WHATIF_CHANGES)] && $::env(WHATIF_CHANGES)}]

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set pad_corner {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
    error "WHATIF_CORNER must be slow, typ or fast"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Sign-off keeps its own copy of the template macro's Liberty, under the path it read it from.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set spef $signoff_out/parasitics/$cell_corner($corner).spef
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib \
    $kit/sg13g2_io/lib/sg13g2_io_$pad_corner($corner).lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner($corner).lib \
    $signoff_out/liberty$platform/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner($corner).lib \
    $build/fit_engine/views/fit_engine_$corner.lib]
foreach file [list $odb $spef constraints/chinook_acq.$mode.sdc {*}$libraries] {
    if {![file exists $file]} {
        error "eco_whatif: no $file"
    }
}

suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc constraints/chinook_acq.$mode.sdc
set_propagated_clock [all_clocks]

if {$changes} {
    set level chinook_acq
    source flow/chinook_acq/settings.tcl
    source flow/eco_repairs.tcl
    foreach inst [short_buffers $eco_bypass_margin $eco_bypass_reach $eco_bypass_hold_room 200] {
        bypass_buffer $inst
    }
}

puts "eco_whatif: $mode $corner [expr {$changes ? {with the last changes} : {as built}}], $odb"
puts [format "worst setup %.4f ns, worst hold %.4f ns" [worst_slack -max] [worst_slack -min]]
foreach side {max min} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 30 -endpoint_path_count 1] {
        lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    foreach end [lrange [lsort -real -index 0 $ends] 0 11] {
        puts [format "  %s %8.4f %s" [expr {$side eq "max" ? "setup" : "hold "}] {*}$end]
    }
}
