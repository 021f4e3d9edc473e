# Constraint coverage check

# Fail on an endpoint, clock pin, generated clock or loop that the constraints leave untimed.
# A generated clock's own output port is its source, not an endpoint.
set report $::env(OUT).constraints.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}

set untimed {}
set unstitched 0
set spare 0
set file [open $report]
foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name] || $name in $sources} {
        continue
    }
    # Scan inputs wait unconnected for the chains, which are stitched after global placement.
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] eq "NULL"} {
        incr unstitched
        continue
    }
    # Spare flops have their clock pins tied low until an ECO uses them.
    if {$iterm ne "NULL" && [string match spare_c*_flop_* [[$iterm getInst] getName]] &&
        [[$iterm getMTerm] getName] eq "CLK" && [string match spare_c*_lo [[$iterm getNet] getName]]} {
        incr spare
        continue
    }
    lappend untimed $name
}
close $file

if {[llength $untimed]} {
    error "constraints: [llength $untimed] endpoints or clock pins untimed, such as [lrange $untimed 0 4]; see $report"
}
puts "constraints: every endpoint and clock pin is timed, $unstitched scan inputs wait for their chains, $spare spare flops have tied clocks"
