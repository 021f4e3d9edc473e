# Port timing for the Liberty readback

set corner $::env(CHECK_CORNER)

if {$::env(READBACK_SIDE) eq "layout"} {
    # Read the layout and its parasitics under empty constraints and the real ones after them, as
    # sign-off does, so that the port budgets count from the register that the routed wires put
    # nearest the mean clock arrival.
    source [file dirname [info script]]/timing_setup.tcl
    read_sdc $::env(READBACK_SDC)
    set_propagated_clock [all_clocks]
} else {
    # read the kit's cells for the drivers that the constraints name
    set platform $::env(PLATFORM_DIR)
    set corner_tag [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
        }
    }

    # place the abstract with its timing view in a top level that passes every port through
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(READBACK_LEF)
    read_liberty $::env(READBACK_LIBERTY)
    read_verilog $::env(READBACK_CONTEXT)
    link_design $::env(READBACK_TOP)
    set clock_tree_built 1
    read_sdc $::env(READBACK_SDC)
    set_propagated_clock [all_clocks]
    puts "readback: timing view $::env(READBACK_LIBERTY) at the $corner corner"
}

# Return the earliest and the latest arrival in ps of a clock at a pin.
proc clock_arrival {pin clock} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\^(min|max) $clock \\^ \\(clock prop" [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Return {arrival slack} in ps of each transition that is timed at a pin on one side.
proc transitions {pin side} {
    set found {}
    foreach transition {rise fall} {
        set arrival [get_property $pin arrival_${side}_$transition]
        set slack [get_property $pin slack_${side}_$transition]
        if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e9} {
            lappend found [list $arrival $slack]
        }
    }
    return $found
}

# Return whether a port's net reaches an instance pin.
proc has_load {pin} {
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects [$term net] -filter "direction == input"]] > 0}
}

# time the design once
sta::worst_slack_cmd max
set out [open $::env(CHECK_OUT) w]
puts $out "# $::env(READBACK_SIDE) $corner"

# Write for each input the latest and the earliest arrival that meet setup and hold, for each
# output its latest and earliest arrival, and for a forwarded clock its arrival at the pin. None of
# them depends on the port budgets, only the slacks do.
set start [clock seconds]
set ports [get_ports *]
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    if {$direction eq "input" && [sta::is_clock_src $pin]} {
        continue
    }
    if {$direction eq "output" && [sta::is_clock $pin]} {
        foreach clock [get_clocks *] {
            set times [clock_arrival $pin [get_name $clock]]
            if {[llength $times]} {
                puts $out [format "clock_out %s %s %.2f %.2f" $name [get_name $clock] {*}$times]
            }
        }
        continue
    }

    # An input that drives nothing or is held by case analysis has no path, although the timer
    # gives its pin a required time.
    set timed [expr {[sta::pin_sim_logic_value $pin] ni {0 1} && ($direction ne "input" || [has_load $pin])}]
    foreach side {max min} {
        set found [expr {$timed ? [transitions $pin $side] : {}}]
        if {![llength $found]} {
            puts $out "untimed $name $side"
            continue
        }
        set slack [tcl::mathfunc::min {*}[lmap pair $found {lindex $pair 1}]]
        if {$direction eq "input"} {
            set sign [expr {$side eq "max" ? 1 : -1}]
            set limits [lmap pair $found {expr {[lindex $pair 0] + $sign * [lindex $pair 1]}}]
            set limit [expr {$side eq "max" ? [tcl::mathfunc::min {*}$limits] : [tcl::mathfunc::max {*}$limits]}]
            puts $out [format "input %s %s %.2f %.2f" $name $side $limit $slack]
        } else {
            set arrival [tcl::mathfunc::$side {*}[lmap pair $found {lindex $pair 0}]]
            puts $out [format "output %s %s %.2f %.2f" $name $side $arrival $slack]
        }
    }
}
close $out
puts "readback: [llength $ports] ports written to $::env(CHECK_OUT) in [expr {[clock seconds] - $start}] s"
