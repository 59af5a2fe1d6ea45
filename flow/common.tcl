# Kit views, corners and parasitic estimates read by every OpenROAD stage

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Physical views
set lef_files [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
if {$level eq "chinook_acq"} {
    lappend lef_files $kit/sg13g2_io/lef/sg13g2_io.lef
    # The kit ships no bond pad view, so we read the one that its OpenROAD platform carries.
    lappend lef_files $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
    foreach master $sram_masters {
        lappend lef_files $kit/sg13g2_sram/lef/$master.lef
    }
    lappend lef_files $::env(ENGINE_VIEWS)/fit_engine.lef
}
foreach lef $lef_files {
    read_lef $lef
}

# Timing corners
# The standard cells' Liberty is the kit's own (revision 0.1.4), as in sign-off.
set cell_libs $kit/sg13g2_stdcell/lib
set corner_libs(slow) [list $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib]
set corner_libs(typ) [list $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib]
if {$level eq "chinook_acq"} {
    lappend corner_libs(slow) $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    lappend corner_libs(fast) $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    lappend corner_libs(typ) $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    foreach master $sram_masters {
        lappend corner_libs(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
        lappend corner_libs(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
        lappend corner_libs(typ) $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
    }
    foreach corner {slow fast typ} {
        lappend corner_libs($corner) $::env(ENGINE_VIEWS)/fit_engine_$corner.lib
    }
}
# A session that writes one corner's view, or judges the host link's forwarded clock, loads
# only that corner. With both loaded, a generated clock's latency mixes the corners.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Cells the tools must not pick
# Pads would otherwise serve the resizer as buffers, and the clock gates are placed only
# where the RTL puts them.
set dont_use_cells {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

proc apply_dont_use {} {
    foreach pattern $::dont_use_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells] > 0} {
            set_dont_use $cells
        }
    }
}

set signal_layers Metal2-Metal5

# Layer RC
# These are the kit platform's correlated values. Sign-off extracts the slow corner with
# maximum and the fast corner with minimum RC, about 11% either side, so we scale them alike.
# On the engine's worst routed path the extracted capacitance of the long nets came out 1.3 to
# 1.8 times the global-route estimate, coupling included, so the slow corner takes 40% more
# capacitance to keep repair honest.
proc set_parasitic_rc {} {
    set layer_rc {
        Metal1 8.54576e-03 1.0e-10
        Metal2 2.53519e-03 1.69121e-04
        Metal3 1.54329e-03 1.82832e-04
        Metal4 6.31424e-04 1.66454e-04
        Metal5 6.84051e-04 8.57431e-05
    }
    set via_resistance {Via1 2.0e-03 Via2 2.0e-03 Via3 2.0e-03 Via4 2.0e-03 TopVia1 4.0e-04 TopVia2 2.2e-04}
    foreach {corner scale capacitance_scale} {slow 1.11 1.4 fast 0.89 0.89 typ 1.0 1.0} {
        if {$corner ni $::corners} continue
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $corner -layer $layer \
                -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $capacitance_scale}]
        }
        foreach {via resistance} $via_resistance {
            set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-03 * $scale}] -capacitance [expr {1.73072e-04 * $capacitance_scale}]
        set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-03 * $scale}] -capacitance [expr {1.44812e-04 * $capacitance_scale}]
    }
}

# Checks that every stage makes

# Before the clock tree, the clocks named in the level's settings are propagated through
# their pads. The host link compares its data with out_clk, and the ADC inputs are timed
# against adc_clk at its pad, so both sides of these checks need the pad and mux delays.
proc propagate_interface_clocks {} {
    if {![info exists ::propagated_clocks]} return
    set clocks [get_clocks -quiet $::propagated_clocks]
    if {[llength $clocks] > 0} {
        set_propagated_clock $clocks
    }
}

# The flow leaves scan_en free, so that repair buffers its net and times the shift paths.
# Its latest change is taken at the first clock's edge, so the whole net settles within one
# functional cycle. Its earliest change is the tester's, 5 ns after the shift edge as the shift
# mode's constraints give it. With no delay, hold repair at the chip found 3,580 scan-enable
# pins short against the clock tree's insertion delay, and its delay cells at the root of the
# net added about 1.1 ns to every scan-enable path. Sign-off holds scan_en by case analysis in
# the functional modes and times it against the tester in shift.
set scan_enable_min_delay 5.0
proc free_scan_enable {} {
    set port [get_ports -quiet scan_en]
    if {[llength $port] > 0} {
        unset_case_analysis $port
        set clock [lindex [all_clocks] 0]
        set_input_delay -max 0.0 -clock $clock $port
        set_input_delay -min $::scan_enable_min_delay -clock $clock $port
    }
}

proc load_checkpoint {odb} {
    read_db $odb
    set_parasitic_rc
    read_constraints
}

# Every SDC command that names nothing stops the stage, and so does any other warning
# from the timer while the constraints are read. OpenSTA only warns about an empty
# match, so the object finders are wrapped while the constraints are read.
proc read_constraints {} {
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename $finder ::flow_sdc_$finder
        proc $finder {args} [format {
            set found [::flow_sdc_%s {*}$args]
            if {"-quiet" ni $args && [llength $found] == 0} {
                error "constraint names nothing: %s $args"
            }
            return $found
        } $finder $finder]
    }
    utl::teeStringBegin
    set failed [catch {
        foreach sdc $::env(SDC) {
            read_sdc $sdc
        }
    } message]
    set text [utl::teeStringEnd]
    foreach finder $finders {
        rename $finder {}
        rename ::flow_sdc_$finder $finder
    }
    if {$failed} {
        error $message
    }
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $text warning]} {
        error "constraints: $warning"
    }
}

proc check_constrained {{mode func}} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set report $::reports/check_setup_$mode.rpt
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel
    set count 0
    foreach {-> number} [regexp -all -inline -line {^Warning: There (?:is|are) (\d+)} $text] {
        incr count $number
    }
    if {$count > 0} {
        error "check_setup found $count problems, see $report"
    }
}

proc check_supply_pins {} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $missing] > 0} {
        error "[llength $missing] supply pins are unconnected, first: [lrange $missing 0 9]"
    }
}

proc check_macro_placement {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isPad]} continue
        set name [$inst getName]
        if {![$inst isFixed]} {
            error "$name is not fixed"
        }
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            error "$name lies outside the die"
        }
        if {$x1 % $grid || $y1 % $grid} {
            error "$name is off the manufacturing grid"
        }
        if {[$master isBlock] && [$inst getOrient] ni {R0 MX MY R180}} {
            error "$name is rotated ([$inst getOrient])"
        }
        foreach other $boxes {
            lassign $other other_name ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                error "$name overlaps $other_name"
            }
        }
        if {![$master isCover]} {
            lappend boxes [list $name $x1 $y1 $x2 $y2]
        }
    }
}

# Synthesis leaves ABC's buffers in the netlist; the resizer places its own.
# Only ABC's are named, since remove_buffers without names strips every buffer.
proc remove_synthesis_buffers {} {
    set buffers {}
    foreach inst [get_cells -hierarchical *] {
        if {[string match sg13g2_buf_* [get_property $inst ref_name]] && [regexp {(^|/)_\d+_$} [get_full_name $inst]]} {
            lappend buffers $inst
        }
    }
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }
}

proc write_checkpoint {odb} {
    write_db $odb
}

# Setup repair can string dozens of rebuffer cells in series on a side path and then fail on
# it. A run of four or more rebuffer cells that each drive only the next one is taken out
# again, by name, since remove_buffers without names strips every buffer.
proc only_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc remove_rebuffer_chains {} {
    set next {}
    set has_previous {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set load [only_load $inst]
        if {$load ne "" && [string match rebuffer* [$load getName]]} {
            dict set next [$inst getName] $load
            dict set has_previous [$load getName] 1
        }
    }
    set names {}
    dict for {name load} $next {
        if {[dict exists $has_previous $name]} continue
        set run [list $name]
        while {[dict exists $next [lindex $run end]]} {
            lappend run [[dict get $next [lindex $run end]] getName]
        }
        if {[llength $run] >= 4} {
            lappend names {*}$run
        }
    }
    if {[llength $names] > 0} {
        puts "removing [llength $names] rebuffer cells in series"
        remove_buffers {*}$names
    }
}

# The host link's mux-to-pad nets are held as built, and a session with both corners loaded
# mixes the corners in the forwarded clock's latency, so the link outputs look failing by
# several nanoseconds. Repair would chase them for nothing, so the flow's repair sessions
# leave them out. The checks of every mode, one corner each, still time them.
proc ignore_link_outputs {} {
    if {$::level ne "chinook_acq"} return
    set outputs [get_ports -quiet {out_data[*] out_valid out_frame}]
    if {[llength $outputs] > 0 && [llength $::corners] > 1} {
        set_false_path -to $outputs
    }
}

# Synthesis ties every constant pin to one cell, which would give a net across the whole block.
# Each pin gets a tie cell of its own beside it.
proc split_tie_cells {} {
    foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
        repair_tie_fanout -separation 2 $library/$cell/$port
    }
}

# Tie cells shared within a register
# One tie cell a pin puts a tie beside every flop without a reset: 4,162 sg13g2_tiehi cells and
# 30,206 um2 at the chip in run eleventh-2, 4.8% of its standard cell area, where its
# utilisation came to 52.08% against the specification's 52%. A level that sets tie_share
# gives the bits of one register a tie cell between each tie_share of them: the ties whose one
# load is a standard cell's pin of the same name in instances named alike but for their
# indices, in order of name. Macro and block pins keep a tie of their own.
proc share_tie_cells {group_size} {
    set block [ord::get_db_block]
    set removed 0
    foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        set groups {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $cell} continue
            set net [[$inst findITerm $port] getNet]
            if {$net eq "NULL"} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} continue
            set load [lindex $loads 0]
            if {![[[$load getInst] getMaster] isCore]} continue
            set name [[$load getInst] getName]
            set split [string last . $name]
            set key "[string range $name 0 $split][regsub -all {\d+} [string range $name [expr {$split + 1}] end] {}]/[[$load getMTerm] getName]"
            dict lappend groups $key [list $name $inst $load]
        }
        dict for {key members} $groups {
            set members [lsort -index 0 $members]
            for {set first 0} {$first < [llength $members]} {incr first $group_size} {
                set kept [lindex $members $first 1]
                set kept_net [[$kept findITerm $port] getNet]
                foreach member [lrange $members [expr {$first + 1}] [expr {$first + $group_size - 1}]] {
                    lassign $member name inst load
                    set net [$load getNet]
                    $load disconnect
                    $load connect $kept_net
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                    incr removed
                }
            }
        }
    }
    puts "tie cells: $removed shared with a neighbour's and removed"
    return $removed
}

# Global routing congestion report
# The router keeps a pointer to the name given with -congestion_report_file, not a copy, so a
# later incremental route wrote its report under whatever the freed string had become (a file
# named "\005" or "_..._p_odb__dbRow" in the working folder). The name is set once a session
# from a variable that lives as long as the session. The router writes the report only where
# usage exceeds capacity, so a report that lists anything is an overflow.
proc set_congestion_report {name} {
    set ::congestion_report $::reports/$name
    file delete -force $::congestion_report
    grt::set_congestion_report_file $::congestion_report
}

# Overflow beside a macro pin
# One kind of overflow is passed on to the detailed route, and named: a unit of overflow in a
# gcell of capacity 0 within one gcell of a macro pin of the net that it lists. Run twelfth-1's chip
# (and a repeat at four threads) ended so after a full route, on the tie net of u_hist_b_2's
# A_BIST_BM[0] pin, which sits on the macro's lower edge across a gcell corner: the router
# took the pin's gcell inside the macro, and each full route kept it. The detailed router
# reaches such a pin from outside the macro, as it did on run eleventh-2's chip, where the
# same pin's tie lay a few um east, and its violations stop the flow as before.
proc overflows_beside_macro_pins {report} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set other 0
    set passed {}
    foreach {match net capacity usage x1 y1 x2 y2} [regexp -all -inline \
            {srcs: net:(\S+)\s+comment: capacity:(\d+) usage:(\d+) overflow:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        set beside 0
        set db_net [$block findNet $net]
        if {$capacity == 0 && $usage == 1 && $db_net ne "NULL"} {
            set reach [expr {$x2 - $x1}]
            foreach iterm [$db_net getITerms] {
                if {![[[$iterm getInst] getMaster] isBlock]} continue
                set box [$iterm getBBox]
                if {[$box xMax] / double($unit) >= $x1 - $reach && [$box xMin] / double($unit) <= $x2 + $reach
                        && [$box yMax] / double($unit) >= $y1 - $reach && [$box yMin] / double($unit) <= $y2 + $reach} {
                    set beside 1
                    lappend passed "$net at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        if {!$beside} {
            incr other
        }
    }
    if {[regexp -all {violation type:} $text] != [regexp -all {srcs: net:\S+\s+comment:} $text]} {
        error "global routing: $report has entries that the overflow rule does not read"
    }
    return [list $other [lsort -unique $passed]]
}

proc congestion_overflows {} {
    if {![file exists $::congestion_report]} {
        return 0
    }
    set channel [open $::congestion_report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}
