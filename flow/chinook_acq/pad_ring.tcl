# Pad ring: rows, corners, I/O fillers and bond pads
# Signal pads are found by the port on their pad pin and supply pads by their master.

set block [ord::get_db_block]
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Pads in the netlist
set pad_of_port [dict create]
set supply_pads [dict create]
set pad_names {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    lappend pad_names [$inst getName]
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        foreach bterm [[$pad_pin getNet] getBTerms] {
            dict set pad_of_port [$bterm getName] [$inst getName]
        }
    } else {
        dict lappend supply_pads $master [$inst getName]
    }
}

# A supply pad whose name gives the side is taken first.
proc take_supply_pad {master side} {
    upvar #0 supply_pads pool
    if {![dict exists $pool $master] || [llength [dict get $pool $master]] == 0} {
        error "pad ring: no $master left for the $side row"
    }
    set names [lsort [dict get $pool $master]]
    set index [lsearch -glob $names *_${side}_*]
    if {$index < 0} {
        set index 0
    }
    dict set pool $master [lreplace $names $index $index]
    return [lindex $names $index]
}

# Pad supply rails
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $io_offset

# Pad locations along a row: pads follow at the pad pitch plus the row's gap, each supply pad
# has a filler on either side, and each bar adds its spare length.
proc row_locations {entries start bar_lengths {gap 0}} {
    upvar #0 pad_pitch pitch supply_filler filler
    set cursor $start
    set bar_index 0
    set locations {}
    foreach entry $entries {
        lassign $entry kind name port
        if {$kind eq "bar"} {
            set cursor [expr {$cursor + [lindex $bar_lengths $bar_index]}]
            incr bar_index
        } elseif {$kind eq "supply"} {
            lappend locations $name [expr {$cursor + $filler}] $port
            set cursor [expr {$cursor + $pitch + 2 * $filler + $gap}]
        } else {
            lappend locations $name $cursor $port
            set cursor [expr {$cursor + $pitch + $gap}]
        }
    }
    return $locations
}

# Pad rows
# A row's spare length goes to its bars, or to both ends where it has none. An anchored pad
# moves its group along the row so that its centre lands on the target.
set placed {}
foreach side {west east north south} {
    foreach row [$block getRows] {
        if {[$row getName] eq "IO_[string toupper $side]"} {
            set box [$row getBBox]
        }
    }
    if {$side in {west east}} {
        set start [expr {[$box yMin] / 1000.0}]
        set length [expr {[$box dy] / 1000.0}]
    } else {
        set start [expr {[$box xMin] / 1000.0}]
        set length [expr {[$box dx] / 1000.0}]
    }

    set entries {}
    set content 0
    set bars 0
    foreach token $pad_rows($side) {
        if {$token eq "|"} {
            incr bars
            lappend entries [list bar]
        } elseif {[dict exists $supply_masters $token]} {
            lappend entries [list supply [take_supply_pad [dict get $supply_masters $token] $side] $token]
            incr content [expr {$pad_pitch + 2 * $supply_filler}]
        } else {
            if {![dict exists $pad_of_port $token]} {
                error "pad ring: no pad is connected to port $token"
            }
            lappend entries [list signal [dict get $pad_of_port $token] $token]
            incr content $pad_pitch
        }
    }
    set spare [expr {int(floor($length - $content))}]
    if {$spare < 0} {
        error "pad ring: the $side row is [expr {-$spare}] um too short"
    }

    # A spread row shares its spare length out evenly between its pads, so that the pads cover
    # the whole side.
    set gap 0
    if {$side in $spread_rows} {
        set pads [llength [lsearch -all -inline -not -exact $pad_rows($side) |]]
        set gap [expr {$spare / ($pads + 1)}]
        set start [expr {$start + ($spare - $gap * ($pads - 1)) / 2}]
        set bar_lengths [lrepeat $bars 0]
    } elseif {$bars == 0} {
        set start [expr {$start + $spare / 2}]
        set bar_lengths {}
    } else {
        set share [expr {$spare / $bars}]
        set bar_lengths [lrepeat $bars $share]
        lset bar_lengths end [expr {$spare - $share * ($bars - 1)}]
    }
    if {[info exists pad_anchor($side)]} {
        lassign $pad_anchor($side) anchor_port target
        foreach {name location port} [row_locations $entries $start $bar_lengths] {
            if {$port eq $anchor_port} {
                set shift [expr {int(round($target - $pad_pitch / 2.0 - $location))}]
            }
        }
        set first [expr {[lindex $bar_lengths 0] + $shift}]
        set last [expr {[lindex $bar_lengths end] - $shift}]
        if {$bars < 2 || $first < 0 || $last < 0} {
            error "pad ring: $anchor_port can't reach $target um on the $side row"
        }
        lset bar_lengths 0 $first
        lset bar_lengths end $last
    }

    foreach {name location port} [row_locations $entries $start $bar_lengths $gap] {
        place_pad -row IO_[string toupper $side] -location $location $name
        lappend placed $name
    }
}

foreach name $pad_names {
    if {$name ni $placed} {
        error "pad ring: $name has no place in the rows"
    }
}

place_corners sg13g2_Corner
global_connect
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
    sg13g2_Filler400 sg13g2_Filler200}
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment

# Each pad gets its bond pad on the outer side, centred across the pad.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_names
remove_io_rows
