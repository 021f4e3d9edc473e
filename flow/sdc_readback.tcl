# Constraints read back at one corner, by port budget group

set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(ROLE)
puts "readback: $::env(SDC) at the $corner corner, $role session"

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

# Return {name {direction patterns}} for each port list of a flow constraint file whose delays
# count from [at_mean_arrival CLOCK]. A list given in place is named after its first pattern.
proc budget_groups {path} {
    set source [open $path]
    set lines [split [read $source] \n]
    close $source
    set budgets {}
    set lists [dict create]
    set groups [dict create]
    foreach line $lines {
        set text [string trim $line]
        if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]$} $text -> name]} {
            lappend budgets $name
        } elseif {[regexp {^set\s+(\w+)\s+\[get_ports\s+\{([^\}]*)\}\]$} $text -> name patterns]} {
            dict set lists $name $patterns
        } elseif {[regexp {^set_(input|output)_delay\s+\{\*\}\$(\w+)\s.*\s(?:\$(\w+)|\[get_ports\s+\{([^\}]*)\}\])$} \
                $text -> direction budget list_name patterns]} {
            if {$budget ni $budgets} {
                continue
            }
            if {$list_name ne ""} {
                if {![dict exists $lists $list_name]} {
                    error "$path: \$$list_name is not a port list"
                }
                set name $list_name
                set patterns [dict get $lists $list_name]
            } else {
                set name [string map {* ""} [lindex $patterns 0]]
            }
            dict set groups $name [list $direction $patterns]
        }
    }
    if {![dict size $groups]} {
        error "$path budgets no port against a register clock pin"
    }
    return $groups
}

proc is_port {pin} {
    expr {[string first / [get_full_name $pin]] < 0}
}

# Return {slack startpoint endpoint} of the worst path of each path group that the options select.
proc group_worst {side args} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] {
        lappend found [list [get_property $path_end slack] [get_property $path_end startpoint] \
            [get_property $path_end endpoint]]
    }
    return $found
}

proc least {paths} {
    lindex [lsort -real -index 0 $paths] 0
}

if {[catch {
    # read the port budget groups from the flow's own constraints
    set groups [budget_groups $::env(GROUPS_SDC)]
    puts "readback: port budget groups [dict keys $groups] from $::env(GROUPS_SDC)"

    # read the corner's libraries
    foreach path $::env(LIBS) {
        if {[string match *_SEQ_* [file tail $path]]} {
            read_sequential $path
        } else {
            read_liberty $path
        }
    }

    # The reference session runs in OpenROAD, where the clock arrival procedure leaves the SRAMs out
    # of the mean, as sign-off does, once it knows them as macros from their LEF.
    if {$role eq "reference"} {
        foreach path $::env(LEFS) {
            read_lef $path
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
    if {$role eq "reference"} {
        # Resolve the port budgets from the propagated clocks at this corner alone, as sign-off does.
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            lassign [split $key ,] clock pin
            puts "readback: $clock budgets count from $pin"
        }
    } else {
        read_sdc $::env(SDC)
    }

    # Put every path from or to a port into a group of its own, so that the clock groups keep the
    # register paths alone and their worst paths are the register worst.
    group_path -name input_ports -from [all_inputs]
    group_path -name output_ports -to [all_outputs]

    puts "readback: timing"
    set result [open $::env(RESULT) w]
    foreach {side kind} {max setup min hold} {
        set rows {}

        # take the worst of all paths and of the register paths
        set every [group_worst $side]
        if {![llength $every]} {
            error "no $kind path was timed"
        }
        lappend rows all [least $every]
        set port_paths 0
        set internal {}
        foreach path $every {
            lassign $path slack from to
            if {[is_port $from] || [is_port $to]} {
                incr port_paths
            } else {
                lappend internal $path
            }
        }
        if {$port_paths > 2} {
            error "$port_paths $kind path groups hold a port path, so port paths are left in a clock group"
        }
        if {![llength $internal]} {
            error "no $kind path between registers was timed"
        }
        lappend rows registers [least $internal]

        # take the worst path of each port budget group
        dict for {name group} $groups {
            lassign $group direction patterns
            set ports [get_ports $patterns]
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            set paths [group_worst $side $option $ports]
            if {![llength $paths]} {
                error "no $kind path was timed $option the group $name"
            }
            lappend rows $name [least $paths]
            if {$side eq "max"} {
                puts $result "ports $mode $name $direction [join [lsort [lmap port $ports {get_full_name $port}]]]"
            }
        }

        foreach {name path} $rows {
            lassign $path slack from to
            puts $result [format "slack %s %s %s %s %.3f %s %s" $mode $corner $name $kind $slack \
                [get_full_name $from] [get_full_name $to]]
            puts [format "readback: %-12s %-5s %8.2f ps, %s to %s" $name $kind $slack \
                [get_full_name $from] [get_full_name $to]]
        }
    }
    close $result
} message]} {
    puts "Error: readback: $message"
    exit 1
}
puts "readback: done"
