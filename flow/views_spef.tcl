# Hand-off parasitics of hfg

source [file dirname [info script]]/settings.tcl
set platform $::env(PLATFORM_DIR)

# read the technology, the cells, the SRAMs and the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Give each cut layer the platform's via resistance, because the technology LEF has none and the
# extractor then writes every via as a short. The platform states it in kohm per cut, as set_layer_rc
# takes it, and the extractor wants ohms.
set source [open $platform/setRC.tcl]
set rc_text [read $source]
close $source
set via_ohms [dict create]
foreach {line layer kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    dict set via_ohms $layer [expr {1000.0 * $kohms}]
}
set tech [ord::get_db_tech]
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
    if {![dict exists $via_ohms $layer] || [dict get $via_ohms $layer] <= 0} {
        error "views spef: $platform/setRC.tcl gives no via resistance for $layer"
    }
    [$tech findLayer $layer] setResistance [dict get $via_ohms $layer]
    puts [format "views spef: %s %.1f ohm per cut" $layer [dict get $via_ohms $layer]]
}

# extract once, because the kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)

# read back the nets and the resistor values that the file holds
set source [open $::env(OUT)]
set name_map [dict create]
set written [dict create]
set resistors [dict create]
set section ""
while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set section [lindex $line 0]
        if {$section eq "*D_NET"} {
            set net [lindex $line 1]
            if {[dict exists $name_map $net]} {
                set net [dict get $name_map $net]
            }
            dict set written $net 1
        } elseif {[llength $line] == 2 && [string is digit -strict [string range $section 1 end]]} {
            dict set name_map $section [lindex $line 1]
        }
    } elseif {$section eq "*RES" && [llength $line] == 4} {
        dict incr resistors [format %.4f [lindex $line 3]]
    }
}
close $source

# Write a name as the file does, with every character but letters, digits and underscores escaped,
# and a net's closing bus index left as it is.
proc spef_name {name {bus_index 1}} {
    set name [string map {\\ {}} $name]
    set index ""
    if {$bus_index} {
        regexp {^(.*?)(\[[0-9]+\])?$} $name -> name index
    }
    regsub -all {[^A-Za-z0-9_]} $name {\\&} name
    return $name$index
}

# The extractor writes no net without wires. Add each such net that has one pin (an unconnected
# input or an unused carry output) with no capacitance, so that every net of the netlist is
# annotated, and fail on any other.
set signal_nets 0
set added 0
set missing {}
set spef [open $::env(OUT) a]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    if {[dict exists $written [string map {\\ {}} [$net getName]]]} {
        continue
    }
    set ports [$net getBTerms]
    set pins [$net getITerms]
    if {[llength $ports] + [llength $pins] > 1} {
        lappend missing [$net getName]
        continue
    }
    puts $spef "\n*D_NET [spef_name [$net getName]] 0\n*CONN"
    foreach port $ports {
        puts $spef "*P [spef_name [$port getName]] [expr {[$port getIoType] eq "INPUT" ? "I" : "O"}]"
    }
    foreach pin $pins {
        set master [$pin getMTerm]
        set direction [expr {[$master getIoType] eq "INPUT" ? "I" : "O"}]
        puts $spef "*I [spef_name [[$pin getInst] getName] 0]:[$master getName] $direction *D [[$master getMaster] getName]"
    }
    puts $spef "*END"
    incr added
}
close $spef
if {[llength $missing] > 0} {
    error "views spef: [llength $missing] nets with two or more pins have no parasitics, such as [lrange $missing 0 4]"
}
puts "views spef: $signal_nets signal nets, [dict size $written] extracted, $added with one pin added"

# Check that every via figure stands in the file as resistors of its own. The figure is matched to
# four decimals, because a wire resistor hardly ever comes out at exactly that value, while a lone via
# between two wire segments does.
set figures [dict create]
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
    dict lappend figures [format %.4f [dict get $via_ohms $layer]] $layer
}
dict for {ohms layers} $figures {
    set count [expr {[dict exists $resistors $ohms] ? [dict get $resistors $ohms] : 0}]
    puts [format "views spef: %d resistors of %.1f ohm (%s)" $count $ohms [join $layers {, }]]
    if {$count == 0} {
        error [format "views spef: no resistor of %.1f ohm, so the cuts of %s are missing" $ohms [join $layers {, }]]
    }
}
