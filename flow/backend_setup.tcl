# Back-end setup of hfg at the slow and fast corners

source [file dirname [info script]]/settings.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# read the technology, the cells and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# Read a copy of each sequential library without the condition on the clock gate's falling
# arc, as the placement stages do, so that registers behind a gate held open stay timed.
source [file dirname [info script]]/sequential_library.tcl
proc read_sequential {path corner} {
    read_liberty -corner $corner [lindex [copy_sequential_library $path $::env(LIB_COPIES)] 0]
}

# Read SS for setup and FF for hold, or only the corners named in CORNERS, such as typical for the
# typical timing view. The SRAMs have one typical view, which the SDC derates. The releases are named
# because FF has two of SIMPLE RVT.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT SLVT RVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
        }
        read_sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib $corner
    }
    foreach macro $sram_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Read the design, and the routed wires' parasitics where given before the constraints, whose port
# budgets count from the clock arrival that those wires give.
read_db $::env(DB_IN)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Keep the cells that the RTL places by hand (clock gates, the TX launch cell and pin buffers,
# all RVT) as they are, because repair would resize or remove them.
set_dont_touch [get_cells -filter "ref_name =~ *_ASAP7_75t_R" $hand_placed_cells]

# Extract the routed wires and hand them to the timer through a SPEF file, which is the way that
# works in every tool of the flow, then read the constraints again for the port budgets.
proc time_routed_wires {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Route signals on M2 to M7 and the clock tree above its leaves on M5 and M6. Global routing holds
# back a fifth of each layer for the detailed router, but none of M6: at the pin faces of the
# 64x256 SRAMs the pin escapes meet the 512-bit buses that cross the buffers on M6, and they need
# nearly every M6 track in the gcell column on the macro's edge.
proc set_backend_routing {} {
    global signal_layer_min signal_layer_max
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M5-M6
    set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.2
    set_global_routing_layer_adjustment M6 0.0
}

# Route globally, and fail on any overflow that the congestion report lists. The report also lists
# edges used exactly to their capacity, which already holds back the detailed router's share, so
# those are printed and pass; an entry without its capacity and usage fails.
proc route_without_overflow {report args} {
    file delete -force $report
    global_route -congestion_report_file $report {*}$args
    set overflow 0
    set full 0
    if {[file exists $report]} {
        set file [open $report]
        set text [read $file]
        close $file
        foreach entry [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
            if {![regexp {capacity:(\d+) usage:(\d+)} $entry -> capacity usage]} {
                error "global route: no capacity and usage in the congestion entry '[string trim $entry]'"
            }
            set box ""
            regexp {bbox = (\([^)]*\) - \([^)]*\))} $entry -> box
            if {$usage > $capacity} {
                incr overflow
            } else {
                incr full
                puts "global route: edge at capacity $capacity, usage $usage, $box"
            }
        }
    }
    if {$overflow} {
        error "global route: $overflow gcell edges overflow, see $report"
    }
    puts "global route: no overflow ($full edges at capacity)"
}

proc worst_slack {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 3}
    if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} {
        error "no worst $side slack in '$text'"
    }
    return $slack
}
