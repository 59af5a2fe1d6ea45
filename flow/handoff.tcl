# Hand-off views of a level's final layout, one view per session
source $::env(FLOW_DIR)/common.tcl
set view $::env(VIEW)
set handoff $::env(HANDOFF)
file mkdir $handoff

# A driving cell on the inputs would be counted into every arc of the timing model.
rename set_driving_cell ::flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
load_checkpoint $build/final.odb
rename set_driving_cell {}
rename ::flow_set_driving_cell set_driving_cell
set block [ord::get_db_block]

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
} elseif {$view eq "pins"} {
    # Pin map
    # The chip lists each pad cell with its side, its centre and the port it serves. A block
    # lists its pins with their layer and centre.
    set unit [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set channel [open $handoff/${level}_pins.csv w]
    if {$level eq "chinook_acq"} {
        puts $channel "pad,cell,side,x_um,y_um,port"
        set rows {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match sg13g2_IOPad* [$master getName]]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
            set width [expr {[$die dx] / double($unit)}]
            set height [expr {[$die dy] / double($unit)}]
            set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
            set side west
            set nearest $x
            foreach {name distance} $distances {
                if {$distance < $nearest} {
                    set side $name
                    set nearest $distance
                }
            }
            set port ""
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach bterm [$net getBTerms] {
                    set port [$bterm getName]
                }
            }
            lappend rows [format "%s,%s,%s,%.2f,%.2f,%s" [$inst getName] [$master getName] $side $x $y $port]
        }
        puts $channel [join [lsort $rows] \n]
    } else {
        puts $channel "pin,direction,layer,x_um,y_um"
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $channel [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] [$bterm getIoType] \
                        [[$box getTechLayer] getName] \
                        [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
                }
            }
        }
    }
    close $channel
} else {
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef
    write_timing_model -library_name ${level}_$view $handoff/${level}_$view.lib
}
