# Flat timing of chinook_acq in sta, one mode at one corner, engines linked as their own netlists

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc readable {path what} {
    if {![file readable $path]} {
        fail "no $what at $path"
    }
    return $path
}

proc one_file {pattern what} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        fail "[llength $found] files for $what match $pattern"
    }
    return [lindex $found 0]
}

# Runs a step with its messages captured. A warning means that part of the input was not
# applied, so it stops the check.
proc clean {what body {allowed {^$}}} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $body} message]
    set text [sta::redirect_string_end]
    puts -nonewline $::log $text
    if {$failed} {
        fail "$what: $message"
    }
    set warnings {}
    foreach warning [regexp -all -inline -line {^Warning.*$} $text] {
        if {![regexp $allowed $warning]} {
            lappend warnings $warning
        }
    }
    if {[llength $warnings] > 0} {
        fail "$what: [llength $warnings] warnings, first [lindex $warnings 0]"
    }
}

# The SPEF's own divider, since signoff writes '|' where the flat layout has slashes in its names.
proc read_parasitics {spef args} {
    set channel [open $spef]
    set head [read $channel 4000]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
        fail "no *DIVIDER line in $spef"
    }
    sta::set_path_divider $divider
    clean "reading $spef" {read_spef {*}$args $spef}
    sta::set_path_divider /
}

# The net of a driver pin or an input port
proc driven_net {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
        return [get_nets -quiet -of_objects $pin]
    }
    if {[llength [get_ports -quiet $name]] > 0} {
        return [get_nets -quiet $name]
    }
    fail "annotation report names $name, which is neither a pin nor a port"
}

proc has_load {net} {
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

# A net between a chip port and the outer pins of its pad and bond pad is pad metal, which
# extraction leaves out.
proc pad_metal {net} {
    if {[llength [get_ports -quiet -of_objects $net]] != 1} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property $pin lib_pin_name] ne "pad" && [get_name $pin] ne "pad"} {
            return 0
        }
        if {![string match sg13g2_IOPad* $cell] && $cell ne "bondpad_70x70"} {
            return 0
        }
    }
    return 1
}

proc path_line {path} {
    if {$path eq ""} {
        return "none"
    }
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    return [list $slack "$from -> $to"]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set log [open $reports/${mode}_${corner}.log w]
set sdc constraints/chinook_acq.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
readable $sdc "constraints of mode $mode"
set chip_netlist [readable $::env(FLAT_CHIP_NETLIST) "chip netlist"]
set engine_netlist [readable $::env(FLAT_ENGINE_NETLIST) "engine netlist"]
set chip_spef [readable $::env(FLAT_CHIP_SPEF) "chip parasitics"]
set engine_spef [readable $::env(FLAT_ENGINE_SPEF) "engine parasitics"]

# Liberty of the corner
# The standard cells are the kit's own (revision 0.1.4), as sign-off reads them, so that the
# flat session differs from the levels only in the engines, linked here as their netlists.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libs $kit/sg13g2_stdcell/lib
switch $corner {
    slow {
        set core_corner slow_1p08V_125C
        set io_corner slow_1p08V_3p0V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set core_corner fast_1p32V_m40C
        set io_corner fast_1p32V_3p6V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        fail "corner $corner is neither slow nor fast"
    }
}
set libs [list \
    [one_file $cell_libs/sg13g2_stdcell_$core_corner.lib "standard cells at $corner"] \
    [one_file $kit/sg13g2_io/lib/*$io_corner*.lib "pads at $corner"]]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libs [readable $kit/sg13g2_sram/lib/${master}_$sram_corner.lib "$master at $corner"]
}
foreach lib $libs {
    clean "reading [file tail $lib]" {read_liberty $lib}
}
puts "note: standard cells from [lindex $libs 0]"

# Link
clean "reading the chip netlist" {read_verilog $chip_netlist}
clean "reading the engine netlist" {read_verilog $engine_netlist}
clean "linking" {link_design chinook_acq} {module bondpad_70x70 not found}

set engines [get_cells -quiet -filter "ref_name == fit_engine" *]
if {[llength $engines] == 0} {
    fail "the chip netlist holds no fit_engine instance"
}
foreach engine $engines {
    if {![get_property $engine is_hierarchical]} {
        fail "[get_full_name $engine] was linked to a cell model, not to the engine netlist"
    }
}

# Bond pads are metal with one pin and no model, so they are the only cells left unlinked.
set bond_pads 0
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ni {"" NULL}} continue
    if {[get_property $inst ref_name] eq "bondpad_70x70"} {
        incr bond_pads
        continue
    }
    lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
}
if {[llength $black_boxes] > 0} {
    fail "[llength $black_boxes] instances linked as black boxes, first [lrange $black_boxes 0 4]"
}

# Parasitics, each engine copy under its own instance
read_parasitics $chip_spef
foreach engine $engines {
    read_parasitics $engine_spef -path [get_full_name $engine]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $reports/${mode}_${corner}_annotation.rpt w]
puts -nonewline $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    fail "annotation report not understood, see $reports/${mode}_${corner}_annotation.rpt"
}
set missing {}
set pad_nets 0
set listed 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    incr listed
    set net [driven_net $name]
    if {![has_load $net]} continue
    if {[pad_metal $net]} {
        incr pad_nets
        continue
    }
    lappend missing $name
}
if {$listed != $unannotated + $partial} {
    fail "annotation report lists $listed drivers of [expr {$unannotated + $partial}], see $reports/${mode}_${corner}_annotation.rpt"
}
if {[llength $missing] > 0 || $partial > 0} {
    fail "parasitics missing on [llength $missing] loaded drivers and partly on $partial, first [lrange $missing 0 4]"
}

# Constraints
clean "reading $sdc" {read_sdc $sdc}
if {$::env(FLAT_PROPAGATE) eq "all"} {
    set_propagated_clock [all_clocks]
} else {
    # A placed database has no clock tree yet, so only the named clocks are propagated.
    set propagated [get_clocks -quiet $::env(FLAT_PROPAGATE)]
    if {[llength $propagated] > 0} {
        set_propagated_clock $propagated
    }
}

# Setup at the slow corner and hold at the fast one
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
report_checks -path_delay $check -format full_clock_expanded -group_path_count 5 -digits 3 \
    > $reports/${mode}_${corner}_$kind.rpt
set boundary_pins [get_pins -of_objects $engines]
report_checks -path_delay $check -through $boundary_pins -format full_clock_expanded -group_path_count 5 -digits 3 \
    > $reports/${mode}_${corner}_${kind}_boundary.rpt

# Path objects last only until the next search, so their fields are read at once.
set worst [path_line [lindex [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] 0]]
set boundary [path_line [lindex [find_timing_paths -path_delay $check -through $boundary_pins \
    -sort_by_slack -group_path_count 1] 0]]
if {$worst eq "none"} {
    fail "$mode $corner: no timed path"
}
if {$boundary eq "none"} {
    fail "$mode $corner: no timed path crosses an engine boundary"
}
set wns [worst_slack -$check]
set tns [total_negative_slack -$check]
if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    fail "$mode $corner: slack not understood (WNS $wns, TNS $tns)"
}

puts [format "RESULT %-5s %-4s %-5s WNS %8.3f ns  TNS %10.3f ns  worst %s  boundary %8.3f ns %s" \
    $mode $corner $kind $wns $tns [lindex $worst 1] [lindex $boundary 0] [lindex $boundary 1]]
puts "note: $bond_pads bond pads have no timing model and stay unlinked"
puts "note: $pad_nets nets between ports and pads have no parasitics"
if {$wns < 0.0 || [lindex $boundary 0] < 0.0} {
    fail "$mode $corner: negative $kind slack"
}
puts "PASS: $mode $corner"
exit 0
