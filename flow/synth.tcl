# Synthesis to the slow corner's cells, mapped for delay
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_libs [list \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
file mkdir $build/reports
source $::env(FLOW_DIR)/$level/settings.tcl

# Kit cells and macros as black boxes
foreach lib [list $stdcell_lib $pad_lib {*}$sram_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The chip keeps each engine as an instance of the hardened block.
set slang_args [list -D SYNTHESIS --top $level --ignore-assertions --keep-hierarchy]
if {$level eq "chinook_acq"} {
    lappend slang_args --blackboxed-module fit_engine
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# The black box inherits the engine's own parameters, which its abstract does not have.
if {$level eq "chinook_acq"} {
    set text [tee -q -s result.string dump t:fit_engine]
    foreach {-> name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $text] {
        setparam -unset $name t:fit_engine
    }
}

# Coarse synthesis, keeping the modules named in the level's settings
synth -top $level -run :fine
foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 $module $module\$*
}
synth -top $level -flatten -run coarse:fine
synth -top $level -run fine: -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Registers
# Scan flops come in at the scan stage, so dfflibmap gets only the plain ones.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*} {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# Logic
set period_ps [expr {round($clock_period_ns * 1000)}]
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $stdcell_lib {*}$dont_use \
    -constr $constraints -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Cell count
# Logic cells leave out buffers and ties, which placement removes or adds again.
tee -q -o $build/reports/synth_stat.rpt stat -liberty $stdcell_lib
tee -q -o $build/reports/synth_stat.json stat -json
check -assert -mapped

set channel [open $build/reports/synth_stat.json]
set text [read $channel]
close $channel
regexp {"design":.*?"num_cells_by_type": \{([^\}]*)\}} $text -> by_type
array set count {all 0 logic 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 pads 0 blocks 0}
foreach {-> type number} [regexp -all -inline {"([^"]+)": +(\d+)} $by_type] {
    switch -glob -- $type {
        sg13g2_buf_* - sg13g2_dlygate* { incr count(buffers) $number }
        sg13g2_tie* { incr count(ties) $number }
        sg13g2_IOPad* { incr count(pads) $number; continue }
        RM_IHPSG13_* { incr count(macros) $number; continue }
        fit_engine { incr count(blocks) $number; continue }
        sg13g2_* {
            incr count(logic) $number
            if {[string match sg13g2_*df* $type]} { incr count(flops) $number }
            if {[string match sg13g2_*lgcp* $type]} { incr count(clock_gates) $number }
        }
        default { continue }
    }
    incr count(all) $number
}
set channel [open $build/reports/synth_cells.rpt w]
puts $channel [format "%-28s %s" level $level]
foreach {key label} {all "standard cells" logic "logic cells" buffers buffers ties ties
        flops flops clock_gates "clock gates" macros "SRAM macros" blocks "hardened blocks" pads pads} {
    puts $channel [format "%-28s %d" $label $count($key)]
}
close $channel
log [exec cat $build/reports/synth_cells.rpt]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
