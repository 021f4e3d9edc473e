# Power of one activity file at one corner, for the idle-power check: the timer's report by its own
# groups, and a breakdown by the groups of the design (clock tree, registers, hold buffers and so on)

source [file dirname [info script]]/timing_setup.tcl

# read the activity and report how much of the design it covers
read_saif -scope $::env(CHECK_SAIF_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation

# report by group; Macro holds the SRAMs
report_power -digits 6 > $::env(CHECK_OUT)
puts "power: written to $::env(CHECK_OUT)"

# The design's groups, by instance name and cell as the flow stages give them (the instance report
# uses the same names). The clock tree is every cell that drives a net that the tree builder or the
# flow marks as a clock net, clock gates apart.
proc power_group {inst master} {
    set name [$inst getName]
    if {[$master isBlock]} {
        return sram
    }
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
        return clock_gates
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
        return registers
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return clock_buffers
        }
    }
    if {[regexp {^(hold|eco_hold|port_hold)\d*$} $name]} {
        return hold_buffers
    }
    if {[regexp {^(input|output)\d+$} $name]} {
        return port_buffers
    }
    return logic
}

set scene [lindex [sta::scenes] 0]
set groups {sram clock_gates clock_buffers registers register_clock_pins hold_buffers port_buffers logic}
foreach group $groups {
    dict set totals $group {0.0 0.0 0.0 0}
}
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set group [power_group $inst $master]
    set cell [sta::find_instance [$inst getName]]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    lassign [dict get $totals $group] sum_internal sum_switching sum_leakage count
    dict set totals $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}] [incr count]]
    if {$group eq "registers"} {
        lappend registers $cell
    }
}

# The registers' clock pins: their internal power with the data and scan inputs and the outputs
# held still, so that only the clock toggles. It is split off the registers' internal power.
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            set_power_activity -pins $pin -activity 0 -duty 0
        }
    }
}
set clock_only 0.0
foreach inst $registers {
    lassign [sta::instance_power $inst $scene] internal
    set clock_only [expr {$clock_only + $internal}]
}
lassign [dict get $totals registers] sum_internal sum_switching sum_leakage count
dict set totals registers [list [expr {$sum_internal - $clock_only}] $sum_switching $sum_leakage $count]
dict set totals register_clock_pins [list $clock_only 0.0 0.0 $count]

set file [open $::env(CHECK_BREAKDOWN) w]
puts $file "# group internal_W switching_W leakage_W cells"
foreach group $groups {
    puts $file [format "%s %.6e %.6e %.6e %d" $group {*}[dict get $totals $group]]
}
close $file
puts "power: breakdown written to $::env(CHECK_BREAKDOWN)"
