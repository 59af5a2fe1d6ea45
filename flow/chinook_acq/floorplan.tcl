# chinook_acq floorplan: die from the pad rows, core from utilisation, pad ring and macros
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/chinook_acq/settings.tcl

read_verilog $build/1_synth.v
link_design chinook_acq
set_parasitic_rc
read_constraints
set block [ord::get_db_block]
remove_synthesis_buffers
split_tie_cells
if {[info exists tie_share]} {
    share_tie_cells $tie_share
}
# The new tie cells sit at their loads' unplaced origin, outside the rows, where the grid
# check would count them as unconnected. Global placement places them.
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# Macros by their master and the place that their instance name gives
set histogram_macros {}
set template_macros {}
set engines {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        if {![regexp {hist_([ab])_(\d)} [$inst getName] -> copy index]} {
            error "floorplan: $master instance [$inst getName] names no copy"
        }
        dict set histogram_macros $copy$index $inst
    } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        if {![regexp {tpl_(\d)} [$inst getName] -> index]} {
            error "floorplan: $master instance [$inst getName] names no template half"
        }
        dict set template_macros $index $inst
    } elseif {$master eq "fit_engine"} {
        regexp {engine_(\d)} [$inst getName] -> index
        dict set engines $index $inst
    }
}
if {[dict size $histogram_macros] != 8 || [dict size $template_macros] != 2 || [dict size $engines] != 2} {
    error "floorplan: expected 8 histogram macros, 2 template macros and 2 engines"
}
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}
lassign [size_of [dict get $histogram_macros a0]] band_width band_height
lassign [size_of [dict get $template_macros 0]] stack_width stack_height
lassign [size_of [dict get $engines 0]] engine_width engine_height

# Content
# Utilisation counts the cells with the engines' own cells and the SRAM macros. Scan flops
# replace the plain ones later, so their area is counted now, and the chip's own cells grow by
# the clock tree and repair buffers that later stages add. The engines' area is already final.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[string match RM_IHPSG13_* [$master getName]]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^sg13g2_(df\w+)$} [$master getName] -> flop]} {
        set scan_master [[ord::get_db] findMaster sg13g2_s$flop]
        set cell_area [expr {$cell_area + [$scan_master getWidth] * [$scan_master getHeight] / 1.0e6}]
    } elseif {![$master isPad] && ![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set channel [open $::env(ENGINE_VIEWS)/fit_engine_cell_area.txt]
set engine_cells [string trim [read $channel]]
close $channel
set cell_area [expr {$cell_area * $cell_growth + [dict size $engines] * $engine_cells}]
set core_area [expr {($cell_area + $macro_area) / $utilisation}]

# Core height and width
# The bands, the engines and their corridors set the height, and utilisation then gives the
# width, which must hold the middle band row. A change in content moves the free ends beside
# the bands, while the corridors keep the width that their nets need.
set band [expr {2 * $band_height + $band_channel + $macro_halo}]
set core_height [expr {3.78 * ceil((2 * $band + $engine_height + 2 * $corridor) / 3.78)}]
set stack_west [expr {$engine_west + $engine_width + $stack_gap}]
set engine_1_west [expr {$stack_west + $stack_width + $stack_gap}]
set middle_width [expr {$engine_1_west + $engine_width + $east_end_min}]
set utilisation_width [expr {$core_area / $core_height}]
set core_width [expr {0.48 * ceil(max($utilisation_width, $middle_width) / 0.48)}]
set edge [expr {$io_offset + $pad_depth + $ring_space}]
set die_width [expr {ceil($core_width + 2 * $edge)}]
set die_height [expr {ceil($core_height + 2 * $edge)}]
puts [format "floorplan: content %.3f mm2, core %.1f x %.1f um (utilisation needs %.1f, middle band %.1f), die %.0f x %.0f um (%.3f mm2)" \
    [expr {($cell_area + $macro_area) / 1.0e6}] $core_width $core_height $utilisation_width $middle_width \
    $die_width $die_height [expr {$die_width * $die_height / 1.0e6}]]
if {$die_width >= $die_height} {
    error "floorplan: the die is not portrait"
}

# The west pad row must fit the die's height.
set west_pads 0
set west_supplies 0
foreach token $pad_rows(west) {
    if {$token eq "|"} continue
    incr west_pads
    if {$token in {VDD VSS IOVDD IOVSS}} { incr west_supplies }
}
set west_row [expr {$west_pads * $pad_pitch + 2 * $west_supplies * $supply_filler}]
if {$west_row + 2 * ($io_offset + $pad_depth) > $die_height} {
    error "floorplan: the west pad row needs more than the die's height"
}

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
source $::env(FLOW_DIR)/tracks.tcl
set core [$block getCoreArea]
set core_height [expr {[$core dy] / 1000.0}]

# Pad ring
# core_clk sits above the gap between the two macros of each band row.
# The gap between the two macros of each band row lies over the middle of the template stack,
# under the middle band's logic, where the nets between the middle band and the bands' channels
# start.
set band_west [expr {$stack_west + $stack_width / 2.0 - $band_gap / 2.0 - $band_width}]
set band_gap_centre [expr {$edge + $band_west + $band_width + $band_gap / 2.0}]
set pad_anchor(north) [list core_clk $band_gap_centre]
source $::env(FLOW_DIR)/chinook_acq/pad_ring.tcl

# Macros
# Every macro's pins are on its south edge in R0, so a macro above a channel is R0 and one
# below it is MX. Locations are in core coordinates, with x on the site grid.
proc place_at {inst x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[$core xMin] / 1000.0 + 0.48 * round($x / 0.48)}]
    set y [expr {[$core yMin] / 1000.0 + 0.005 * round($y / 0.005)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
set band_east [expr {$band_west + $band_width + $band_gap}]
set north_upper [expr {$core_height - $band_height}]
set north_lower [expr {$north_upper - $band_channel - $band_height}]
set south_upper [expr {$band_height + $band_channel}]
# Each bank's two halves face each other across the channel, the even bank in the west column
# and the odd bank in the east one. The pins of one bit then line up in x on both macros, so the
# bank's read capture, forwarding add and write data for that bit sit in one short slice of the
# channel. With the halves side by side in one row (run tenth-2), copy B's add from a forwarding
# register to its write register hopped over about 1,570 um of channel between two macros 785 um
# apart.
foreach {key x y orientation} [list \
        a0 $band_west $north_upper R0  a2 $band_east $north_upper R0 \
        a1 $band_west $north_lower MX  a3 $band_east $north_lower MX \
        b0 $band_west $south_upper R0  b2 $band_east $south_upper R0 \
        b1 $band_west 0 MX             b3 $band_east 0 MX] {
    place_at [dict get $histogram_macros $key] $x $y $orientation
}

# The engines and the template stack sit in the middle of the band between the copies.
set middle_centre [expr {($south_upper + $band_height + $north_lower) / 2.0}]
set engine_south [expr {$middle_centre - $engine_height / 2.0}]
place_at [dict get $engines 0] $engine_west $engine_south R0
place_at [dict get $engines 1] $engine_1_west $engine_south MY
# The stack sits level with the engines' middle, or against their south or north edge, which
# leaves the middle band's logic on one side of it.
set engine_north [expr {$engine_south + $engine_height}]
set stack_half [expr {$stack_height + $stack_channel / 2.0}]
switch $stack_place {
    south { set stack_centre [expr {$engine_south + $stack_half}] }
    north { set stack_centre [expr {$engine_north - $stack_half}] }
    default { set stack_centre $middle_centre }
}
place_at [dict get $template_macros 0] $stack_west [expr {$stack_centre + $stack_channel / 2.0}] R0
place_at [dict get $template_macros 1] $stack_west [expr {$stack_centre - $stack_channel / 2.0 - $stack_height}] MX

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macro_placement
dict for {key inst} $histogram_macros {
    set expected [expr {[string index $key 1] % 2 == 0 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
        error "floorplan: [$inst getName] is [$inst getOrient], not $expected"
    }
}

# No standard cell rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Routing passages
# Nothing crosses a band macro north-south, so the gap between the two macros of each band row
# is the only way from the middle band into a band's channel short of its ends. The gap beside
# each row is kept free of cells. The corridors above and below the engines carry the middle
# band's east-west nets; the global placer keeps out of them, while detailed placement may still
# put buffers there.
proc placement_blockage {x1 y1 x2 y2 soft} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$core xMin] + round($x1 * 1000)}] [expr {[$core yMin] + round($y1 * 1000)}] \
        [expr {[$core xMin] + round($x2 * 1000)}] [expr {[$core yMin] + round($y2 * 1000)}]]
    if {$soft} {
        $blockage setSoft
    }
}
set gap_west [expr {$band_west + $band_width}]
foreach row_south [list 0 $south_upper $north_lower $north_upper] {
    placement_blockage $gap_west $row_south $band_east [expr {$row_south + $band_height}] 0
}
# The template stack's channel holds the macros' pins. The global placer keeps other logic out
# of it, since a cell there reaches the rest of the middle band only across a template macro or
# through the gaps at the channel's ends.
placement_blockage $stack_west [expr {$stack_centre - $stack_channel / 2.0}] \
    [expr {$stack_west + $stack_width}] [expr {$stack_centre + $stack_channel / 2.0}] 1
set corridor_x2 [expr {$engine_1_west + $engine_width}]
placement_blockage $engine_west [expr {$band_height * 2 + $band_channel}] $corridor_x2 $engine_south 1
placement_blockage $engine_west $engine_north $corridor_x2 $north_lower 1

check_constrained
write_checkpoint $build/2_floorplan.odb
