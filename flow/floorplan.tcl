# Floorplan of hfg

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

proc area_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# find the macros by master name
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macros [$master getName] $inst
    }
}
set tag_banks [by_name [dict get $macros fakeram_256x128]]
set line_buffers [dict get $macros fakeram7_64x256]
set ift_rams [by_name [dict get $macros fakeram7_64x28]]
set writeback_buffer [lsearch -all -inline -glob [lmap inst $line_buffers {$inst getName}] *wb*]
if {[llength $tag_banks] != 4 || [llength $line_buffers] != 3 || [llength $ift_rams] != 3 || [llength $writeback_buffer] != 1} {
    error "floorplan: expected 4 tag banks, 3 line buffers (one named *wb*) and 3 in-flight table RAMs"
}
set writeback_buffer [$block findInst [lindex $writeback_buffer 0]]
set forward_buffers [by_name [lsearch -all -inline -not -exact $line_buffers $writeback_buffer]]

# measure the synthesized area against the outline
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        if {[string match DFFHQN* [$master getName]]} {
            incr flop_count
        }
    }
}
set db [ord::get_db]
set scan_growth [expr {[area_um2 [$db findMaster SDFHx1_ASAP7_75t_L]] - [area_um2 [$db findMaster DFFHQNx1_ASAP7_75t_L]]}]
set placed_area [expr {$cell_area + $flop_count * $scan_growth}]
puts [format "floorplan: cells %.0f um2, %d flops to scan (+%.0f um2), macros %.0f um2" \
    $cell_area $flop_count [expr {$flop_count * $scan_growth}] $macro_area]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% used by the scan netlist and the macros" \
    $core_width $core_height [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

# make the die, the rows and the tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Each pin channel keeps a row segment of at least pin_channel_min beside the halos, because
# shorter rows beside a macro get no taps.
set channel [snap [expr {$pin_channel_min + 2 * $macro_halo}] $site_width]
set tag_width [expr {[[[lindex $tag_banks 0] getMaster] getWidth] / double($dbu)}]
set tag_rows [expr {int(ceil([[[lindex $tag_banks 0] getMaster] getHeight] / double($dbu) / $row_height))}]
set buffer_width [expr {[[$writeback_buffer getMaster] getWidth] / double($dbu)}]
set buffer_rows [expr {int(ceil([[$writeback_buffer getMaster] getHeight] / double($dbu) / $row_height))}]
set ift_rows [expr {int(ceil([[[lindex $ift_rams 0] getMaster] getHeight] / double($dbu) / $row_height))}]
set ift_width [expr {[[[lindex $ift_rams 0] getMaster] getWidth] / double($dbu)}]

# The SRAM pins land on the M4 tracks only when a macro's y is the core origin plus a multiple of
# eight rows (2.16 um); off that grid the router finds no access point for them (DRT-0073).
set macro_pitch [expr {8 * $row_height}]
proc on_macro_grid {y direction} {
    global macro_pitch
    if {$direction eq "ceil"} {
        return [expr {ceil($y / $macro_pitch - 1e-6) * $macro_pitch}]
    }
    return [expr {floor($y / $macro_pitch + 1e-6) * $macro_pitch}]
}

# Keep a gap between the back-to-back middle banks, since their M4 pin-side obstructions
# otherwise break M4 spacing along the whole 84 um edge.
set back_gap [expr {20 * $site_width}]

set tag_row_width [expr {4 * $tag_width + 2 * $channel + $back_gap}]
set tag_y [on_macro_grid [expr {$core_height - $tag_rows * $row_height}] floor]
set band [expr {$tag_y - $ift_rows * 3 * $row_height - 2 * $buffer_rows * $row_height}]
set side [expr {($core_width - $tag_row_width) / 2}]
if {$side < $channel || $band < $channel} {
    error [format "floorplan: the macros leave %.1f um beside the tag row and %.1f um of middle band, under %.1f" $side $band $channel]
}

proc place_macro_at {inst x y orient} {
    global dbu core_margin
    $inst setOrient $orient
    $inst setLocation [expr {round(($core_margin + $x) * $dbu)}] [expr {round(($core_margin + $y) * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

# Put the tag banks in one row at the top, as two facing pairs that share a pin channel each,
# where the lookup logic sits.
set x0 [snap $side $site_width]
set tag_x {}
foreach offset [list 0 [expr {$tag_width + $channel}] [expr {2 * $tag_width + $channel + $back_gap}] \
        [expr {3 * $tag_width + 2 * $channel + $back_gap}]] {
    lappend tag_x [snap [expr {$x0 + $offset}] $site_width]
}
foreach inst $tag_banks x $tag_x orient {MY R0 MY R0} {
    place_macro_at $inst $x $tag_y $orient
}

# Stack the in-flight table RAMs under the back-to-back middle pair, pins west into the middle band.
set ift_x [snap [expr {[lindex $tag_x 2] - $ift_width / 2}] $site_width]
set ift_y $tag_y
foreach inst $ift_rams {
    set ift_y [on_macro_grid [expr {$ift_y - $ift_rows * $row_height}] floor]
    place_macro_at $inst $ift_x $ift_y R0
}

# Stack the forward buffer halves at the bottom with pins west toward the TX column, and face
# the writeback buffer's pins toward them across a channel.
place_macro_at [lindex $forward_buffers 0] $x0 [on_macro_grid [expr {$buffer_rows * $row_height}] ceil] R0
place_macro_at [lindex $forward_buffers 1] $x0 0 R0
place_macro_at $writeback_buffer [snap [expr {$x0 + $buffer_width + $channel}] $site_width] 0 R0

# check that every macro lies in the core on the row grid, R0 or MY, clear of the others
set core [$block getCoreArea]
set all_macros [concat {*}[dict values $macros]]
foreach inst $all_macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        error "floorplan: $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $name leaves the core"
    }
    if {([$box yMin] - [$core yMin]) % round($row_height * $dbu) || ([$box xMin] - [$core xMin]) % round($site_width * $dbu)} {
        error "floorplan: $name is off the row grid"
    }
    foreach other $all_macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: $name overlaps [$other getName]"
        }
    }
}

# Keep cells out of a halo round each macro, in global placement as well as in the rows.
set margin [expr {round($macro_halo * $dbu)}]
foreach inst $all_macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# cut the rows around the macros and place the taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# place the pins
source [file dirname [info script]]/pins.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
