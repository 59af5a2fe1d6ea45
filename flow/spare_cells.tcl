# Spare cells for metal-only changes

# One cluster of spare_kinds on each point of a grid over the core rows. The detailed placer
# legalises them where they land.
proc place_spare_cells {} {
    if {![info exists ::spare_fraction] || $::spare_fraction <= 0} return
    set block [ord::get_db_block]
    set db [ord::get_db]
    set unit [$block getDbUnitsPerMicron]

    # Cluster count from the level's cells
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![$master isFiller]} {
            incr cells
        }
    }
    set clusters [expr {max(1, int(round($::spare_fraction * $cells / [llength $::spare_kinds])))}]

    set tie_master [$db findMaster sg13g2_tielo]
    set cluster_width 0
    foreach kind $::spare_kinds {
        set master [$db findMaster $kind]
        if {$master eq "NULL"} {
            error "spare cells: no master $kind"
        }
        set cluster_width [expr {$cluster_width + [$master getWidth]}]
    }
    # A tie cell drives at most spare_tie_fanout pins, so a cluster may need one for each kind.
    set cluster_width [expr {$cluster_width + [$tie_master getWidth] * [llength $::spare_kinds]}]

    # Keep-outs
    set halo 0
    if {[info exists ::macro_halo]} {
        set halo [expr {int($::macro_halo * $unit)}]
    }
    set obstacles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} continue
        set box [$inst getBBox]
        set margin $halo
        set inst_halo [$inst getHalo]
        if {$inst_halo ne "NULL"} {
            set margin [expr {max($margin, [$inst_halo xMin], [$inst_halo yMin], [$inst_halo xMax], [$inst_halo yMax])}]
        }
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Free spots on a grid, refined until there are enough of them
    set core [$block getCoreArea]
    set rows [$block getRows]
    set spots {}
    for {set refine 1} {$refine <= 16 && [llength $spots] < $clusters} {incr refine} {
        set columns [expr {max(1, int(ceil(sqrt($clusters * double([$core dx]) / [$core dy]) * $refine)))}]
        set lines [expr {max(1, int(ceil(sqrt($clusters * double([$core dy]) / [$core dx]) * $refine)))}]
        set spots {}
        for {set line 0} {$line < $lines} {incr line} {
            set y [expr {[$core yMin] + int(($line + 0.5) * [$core dy] / $lines)}]
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns) - $cluster_width / 2}]
                set spot [free_spot $rows $obstacles $x $y $cluster_width]
                if {$spot ne ""} {
                    lappend spots $spot
                }
            }
        }
    }
    if {[llength $spots] < $clusters} {
        error "spare cells: room for [llength $spots] of $clusters clusters"
    }

    # A spare flop whose clock pin is tied reads as an unclocked register, which stops every
    # stage's check_constrained. Where spare_clock names a port or a pin, its net clocks the spare
    # flops instead, and their tied reset still holds them.
    set clock_net ""
    if {[info exists ::spare_clock] && $::spare_clock ne ""} {
        if {[regexp {^(.+)/([^/]+)$} $::spare_clock -> inst_name pin_name]} {
            set clock_net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        } else {
            set clock_net [[$block findBTerm $::spare_clock] getNet]
        }
    }

    # Cells, ties and placement
    set spares 0
    set ties 0
    set held {}
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        lassign [lindex $spots [expr {$cluster * [llength $spots] / $clusters}]] x y orient
        set tie_net ""
        set tie_load 0
        set tie_index 0
        set index 0
        foreach kind $::spare_kinds {
            set master [$db findMaster $kind]
            set inputs {}
            set clock_pin ""
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {$clock_net ne "" && [$mterm getName] eq "CLK"} {
                    set clock_pin CLK
                } else {
                    lappend inputs [$mterm getName]
                }
            }
            if {$tie_net eq "" || $tie_load + [llength $inputs] > $::spare_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$tie_index]
                set tie_net [odb::dbNet_create $block spare_${cluster}_low_$tie_index]
                [$tie findITerm L_LO] connect $tie_net
                $tie setLocation $x $y
                $tie setOrient $orient
                $tie setPlacementStatus PLACED
                lappend held $tie
                set x [expr {$x + [$tie_master getWidth]}]
                set tie_load 0
                incr tie_index
                incr ties
            }
            set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
            foreach pin $inputs {
                [$inst findITerm $pin] connect $tie_net
            }
            if {$clock_pin ne ""} {
                [$inst findITerm $clock_pin] connect $clock_net
            }
            incr tie_load [llength $inputs]
            $inst setLocation $x $y
            $inst setOrient $orient
            $inst setPlacementStatus PLACED
            # A dont_touch flop stops the clock tree builder (ODB-0370), so flops and latches stay free.
            if {![regexp {^sg13g2_(s?df|dl)} $kind]} {
                lappend held $inst
            }
            set x [expr {$x + [$master getWidth]}]
            incr index
            incr spares
        }
    }

    # global_connect skips dont_touch cells, so the supplies are joined first.
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    puts "spare cells: $spares in $clusters clusters with $ties tie cells, for $cells cells"
}

# The grid point's row, with the cluster moved onto the row's sites, or nothing when the
# cluster would leave the row or touch a keep-out.
proc free_spot {rows obstacles x y width} {
    foreach row $rows {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set site [[$row getSite] getWidth]
        set x1 [expr {max($x, [$box xMin])}]
        set x1 [expr {[$box xMin] + ($x1 - [$box xMin]) / $site * $site}]
        set x2 [expr {$x1 + $width}]
        if {$x2 > [$box xMax]} continue
        set y1 [$box yMin]
        set y2 [$box yMax]
        set clear 1
        foreach obstacle $obstacles {
            lassign $obstacle ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return [list $x1 $y1 [$row getOrient]]
        }
    }
    return ""
}
