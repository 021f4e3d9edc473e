# Timing ECO on the routed hfg

set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_backend_routing

proc report_slack {stage} {
    puts [format "eco: %s, worst setup slack %.1f ps, hold %.1f ps" $stage [worst_slack max] [worst_slack min]]
}

# time the routed wires
time_routed_wires $::env(OUT).before.spef
report_slack "before"

# Note each cell's master, and lock the placed cells so that only new and resized ones move.
set masters [dict create]
set placed {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}

# A cell swapped to another threshold voltage keeps its footprint and pins, and so its wires.
proc is_changed {inst} {
    global masters
    set name [$inst getName]
    set vt_suffix {_ASAP7_75t_(R|L|SL)$}
    expr {![dict exists $masters $name] ||
          [regsub $vt_suffix [dict get $masters $name] ""] ne [regsub $vt_suffix [[$inst getMaster] getName] ""]}
}
global_route -start_incremental

# Swap the TX launch delay for the cell that leaves the widest margin on both sides of the TX
# window at both corners, as timed in sessions of one corner each on the routed wires. The
# forwarded clock moves against the lane data from layout to layout, and with the clock-tree
# stage's fixed BUFx2 the 1.1 outline kept only 12.5 ps on the setup side.
if {[info exists ::env(TX_CENTRE)]} {
    set margins [dict create]
    foreach path $::env(TX_CENTRE) {
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
                error "eco: cannot read '$line' in $path"
            }
            lassign $line corner side master slack
            dict set margins $master $corner/$side $slack
        }
        close $file
    }
    set best {}
    dict for {master slacks} $margins {
        if {[dict size $slacks] != 2 * [llength $::env(TX_CENTRE)]} {
            error "eco: $master is not timed on both sides at every corner"
        }
        set margin [tcl::mathfunc::min {*}[dict values $slacks]]
        puts [format "eco: TX launch delay %s, worst TX margin %.1f ps (%s)" $master $margin $slacks]
        if {$best eq "" || $margin > [lindex $best 1]} {
            set best [list $master $margin]
        }
    }
    set launch_delay [get_cells tx_launch_delay*]
    set inst [$block findInst [get_full_name $launch_delay]]
    if {[[$inst getMaster] getName] ne [lindex $best 0]} {
        unset_dont_touch $launch_delay
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set_dont_touch $launch_delay
    }
    puts "eco: TX launch delay [get_full_name $launch_delay] is [lindex $best 0]"
}

# Keep the hold cells as they are, because sizing for setup or slew would swap them for plain
# buffers and give their hold delay away.
set hold_cells [get_cells -hierarchical -filter "ref_name =~ HB*xp67_ASAP7_75t_*"]
set_dont_touch $hold_cells

# size cells on the setup paths that still fail, without new buffers
repair_timing -setup -setup_margin 0 -skip_buffering -skip_pin_swap -skip_gate_cloning

# mend what is left over the slew and load limits on the routed wires
repair_design
unset_dont_touch $hold_cells

# Give the setup slack beyond a margin back as RVT cells, ahead of the hold buffers.
if {[info exists ::env(VT_MARGIN)]} {
    source [file dirname [info script]]/vt_recover.tcl
    recover_vt $::env(VT_MARGIN)
}

# Put a hold buffer in front of each endpoint that misses hold by the margin (ps) or more, three
# rounds at most.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set hold_cell HB2xp67_ASAP7_75t_$hold_cell_vt

# Hold a scan input to a margin 2 ps smaller. The gap of about 3 ps between this timer and sign-off
# lies on the long wires of the line paths, while a scan input is fed from a neighbouring register
# over a few micrometres. The SLVT TX lane registers give those links 9 to 10 ps at FF, and the
# full margin took 108 hold buffers there in run 36. Without them the worst link read 8.2 ps in
# sign-off.
set scan_hold_margin [expr {$hold_margin - 2.0}]
for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[string match */SI [get_full_name $pin]] && [get_property $path slack] >= $scan_hold_margin} {
            continue
        }
        lappend pins $pin
    }
    if {![llength $pins]} {
        break
    }
    foreach pin $pins {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    }
    puts "eco: round $round, [llength $pins] hold buffers"
}

# legalize the new and resized cells, then unlock the others
foreach inst $placed {
    if {[is_changed $inst]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new or resized cell, then route those nets again.
set touched {}
foreach inst [$block getInsts] {
    if {![is_changed $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT).drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
source [file dirname [info script]]/check_supply.tcl

# Save before extraction, which drops the router's patches.
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

time_routed_wires $::env(OUT).spef
report_slack "after"
