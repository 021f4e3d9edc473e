# TX launch delay candidates at one corner

# The forwarded clock is judged with one corner loaded, because with several the timer mixes the
# corners in a generated clock's latency. Each candidate cell for the launch delay is timed in
# place on the routed wires, and the session keeps nothing.
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
if {[llength $corners] != 1} {
    error "tx centre: name one corner in CORNERS"
}
set corner [lindex $corners 0]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set found [get_cells tx_launch_delay*]
if {[llength $found] != 1} {
    error "tx centre: [llength $found] launch delay cells, not one"
}
set delay [$block findInst [get_full_name [lindex $found 0]]]
set original [[$delay getMaster] getName]
unset_dont_touch [lindex $found 0]

# time both sides of the TX window for each candidate
set result [open $::env(OUT) w]
foreach master $::env(TX_LAUNCH_CELLS) {
    $delay swapMaster [$db findMaster $master]
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -to [get_ports tx_lane*] -group_path_count 1]
        if {![llength $paths]} {
            error "tx centre: no TX lane path timed with $master"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $result [format "%s %s %s %.1f" $corner $side $master $slack]
        puts [format "tx centre: %s corner, launch delay %s, worst TX %s slack %.1f ps" $corner $master \
            [dict get {max setup min hold} $side] $slack]
    }
}
$delay swapMaster [$db findMaster $original]
close $result
