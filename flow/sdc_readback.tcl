# Hand-off constraints read back at one corner

set corner $::env(CORNER)
puts "readback: $::env(SDC) at the $corner corner"

# The timer passes no rising edge through a clock gate whose enable is held high, because of the
# condition on the gate's falling arc. Read each sequential library from a copy without it, as the
# layout was timed, so that registers behind such a gate keep their checks.
source [file dirname [info script]]/sequential_library.tcl
proc read_sequential {path} {
    lassign [copy_sequential_library $path $::env(LIB_COPIES)] copy_path count
    if {$count == 0} {
        error "no clock gate condition found in $path"
    }
    read_liberty $copy_path
}

if {[catch {
    # read the corner's libraries
    foreach path $::env(LIBS) {
        if {[string match *_SEQ_* [file tail $path]]} {
            read_sequential $path
        } else {
            read_liberty $path
        }
    }

    # read the hand-off netlist and its parasitics
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    read_spef $::env(SPEF)

    # list the drivers that the parasitics leave out
    puts "readback: [llength [get_nets *]] nets in the netlist"
    puts "readback: parasitic annotation"
    report_parasitic_annotation -report_unannotated

    # Everything after this line belongs to the constraints, so a warning there fails the readback.
    puts "readback: reading the constraints"
    read_sdc $::env(SDC)

    # record the worst setup and hold paths
    puts "readback: timing"
    set result [open $::env(RESULT) w]
    foreach {side check} {max setup min hold} {
        set worst {}
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]]]
            }
        }
        if {$worst eq ""} {
            error "no $check path was timed"
        }
        lassign $worst slack from to
        puts $result [format "%s %s %s %.1f %s %s" $::env(MODE) $corner $check $slack $from $to]
        puts [format "readback: worst %s slack %.1f ps, %s to %s" $check $slack $from $to]
    }
    close $result
} message]} {
    puts "Error: readback: $message"
    exit 1
}
puts "readback: done"
