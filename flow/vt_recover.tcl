# Threshold-voltage recovery

# Swap LVT and SLVT cells on the data paths to their RVT twins, whose leakage is about an eighth,
# where the setup slack at the slow corner stays above a margin and the output slew below a limit
# (ps), which leaves room under the 320 ps of the constraints. A twin has the same footprint
# and pins, so placement and wires stay. The clock network, the cells that the RTL places by hand
# and the TX lane paths, whose bits must leave alike, keep their cells.
proc recover_vt {margin {slew_limit 250.0}} {
    global block db
    set block [ord::get_db_block]
    set db [ord::get_db]

    # find the candidates and their twins
    set kept [dict create]
    foreach cell [get_fanin -to [get_ports tx_lane*] -flat -only_cells] {
        dict set kept [string map {[ \\[ ] \\]} [get_full_name $cell]] 1
    }

    # Keep the cells that drive output ports, whose load lies outside the block. A scan-out buffer
    # swapped to RVT read 330 ps of slew at SS in sign-off, over the limit of 320 ps, where the flow's
    # own extraction read under 250 ps.
    set port_drivers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set port_drivers [[$iterm getInst] getName] 1
            }
        }
    }
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
            continue
        }
        # The fast corner's RVT library gives these cells arcs that the slow one lacks, and the
        # timer drops them at the fast corner.
        if {[regexp {^X(N)?OR2x} $base]} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_R]
        if {$twin eq "NULL" || [$inst isDoNotTouch] || [dict exists $kept [$inst getName]] ||
            [dict exists $port_drivers [$inst getName]] || [is_clock_cell $inst]} {
            continue
        }
        set cell [sta::find_instance [$inst getName]]
        lappend candidates [list $inst $master $twin $cell]
    }
    puts "vt: [llength $candidates] candidate cells, [vt_counts]"

    # Return RVT cells that an earlier stage swapped and whose edge the routed wires have slowed
    # past the limit, and any that drive an output port.
    set slowed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base] || [$inst isDoNotTouch] || [is_clock_cell $inst]} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_L]
        set cell [sta::find_instance [$inst getName]]
        if {$twin ne "NULL" && ([dict exists $port_drivers [$inst getName]] || [output_slew $cell] > $slew_limit)} {
            $inst swapMaster $twin
            incr slowed
        }
    }
    puts "vt: $slowed RVT cells over the slew limit or at output ports returned to LVT"

    # Swap in rounds from the cells with the most slack down to the margin. A swapped cell whose
    # paths then fall under the margin goes back, for good.
    set tried [dict create]
    foreach reserve {80 40 20 10 0} {
        set swapped {}
        foreach candidate $candidates {
            lassign $candidate inst master twin cell
            if {![dict exists $tried [$inst getName]] && [cell_slack $cell] >= $margin + $reserve} {
                lappend swapped $candidate
            }
        }
        foreach candidate $swapped {
            lassign $candidate inst master twin cell
            $inst swapMaster $twin
        }
        set returned {}
        foreach candidate $swapped {
            lassign $candidate inst master twin cell
            if {[cell_slack $cell] < $margin || [output_slew $cell] > $slew_limit} {
                lappend returned $candidate
            }
        }
        foreach candidate $returned {
            lassign $candidate inst master twin cell
            $inst swapMaster [$db findMaster $master]
        }
        foreach candidate $swapped {
            dict set tried [[lindex $candidate 0] getName] 1
        }
        puts [format "vt: reserve %d ps, %d cells swapped, %d returned, worst setup slack %.1f ps" $reserve \
            [llength $swapped] [llength $returned] [worst_slack max]]
    }

    # An SLVT cell that cannot become RVT may still become LVT, which leaks about a sixth of it at
    # SS (run 25: 797 SLVT cells leaked 0.072 mW at idle, a quarter of the standard cells'
    # leakage). XOR2 and XNOR2 may: their LVT and SLVT libraries give them the same arcs at SS and FF.
    set lowered 0
    set raised 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] || [$inst isDoNotTouch] ||
            [dict exists $kept [$inst getName]] || [dict exists $port_drivers [$inst getName]] || [is_clock_cell $inst]} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_L]
        set cell [sta::find_instance [$inst getName]]
        if {$twin eq "NULL" || [cell_slack $cell] < $margin} {
            continue
        }
        $inst swapMaster $twin
        if {[cell_slack $cell] < $margin || [output_slew $cell] > $slew_limit} {
            $inst swapMaster [$db findMaster $master]
            incr raised
        } else {
            incr lowered
        }
    }
    puts [format "vt: %d SLVT cells swapped to LVT, %d returned, worst setup slack %.1f ps" $lowered $raised \
        [worst_slack max]]

    # The TX lane registers, which the repair before made SLVT, go to LVT all together, so that
    # the lane bits still leave alike, where the TX lanes keep the margin (run 25: 264 SLVT lane
    # registers leaked 0.040 mW at idle at SS, against about 0.006 mW as LVT).
    set lane_registers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $kept [$inst getName]] && [regexp {^(SDF.*)_ASAP7_75t_SL$} $master -> base] &&
            ![$inst isDoNotTouch]} {
            lappend lane_registers [list $inst $master [$db findMaster ${base}_ASAP7_75t_L]]
        }
    }
    foreach entry $lane_registers {
        lassign $entry inst master twin
        $inst swapMaster $twin
    }
    set lane_slack [lane_slack]
    if {$lane_slack < $margin} {
        foreach entry $lane_registers {
            lassign $entry inst master twin
            $inst swapMaster [$db findMaster $master]
        }
        puts [format "vt: %d SLVT TX lane registers kept, the lanes would keep %.1f ps of setup slack" \
            [llength $lane_registers] $lane_slack]
    } else {
        puts [format "vt: %d SLVT TX lane registers swapped to LVT, the lanes keep %.1f ps of setup slack" \
            [llength $lane_registers] $lane_slack]
    }
    puts "vt: after, [vt_counts]"
}

# Return the worst setup slack over a cell's signal pins, or a large number where none is timed.
proc cell_slack {cell} {
    set worst 1e6
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Return the worst setup slack at the TX lane pins.
proc lane_slack {} {
    set worst 1e6
    foreach port [get_ports tx_lane*] {
        set slack [get_property $port slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc output_slew {cell} {
    set worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Return whether a cell drives a clock net or gates a clock.
proc is_clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc vt_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    return "RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL] cells"
}
