# Clock tree synthesis of hfg

source [file dirname [info script]]/backend_setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Move a cell to a spot that legalization then fixes. Cells moved so stay in place afterwards.
set moved {}
proc place_near {inst x y} {
    global dbu moved
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
}

proc legalize {} {
    global moved
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus FIRM
    }
}

proc location {inst} {
    global dbu
    lmap value [$inst getLocation] {expr {$value / double($dbu)}}
}

proc pin_location {port} {
    global block dbu
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_net {port} {
    global block
    [$block findBTerm $port] getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Return the clock arrival at a pin at one corner, midway between early and late, as the port
# budgets count it.
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# Return the clock pins of the registers that a clock reaches, SRAMs and clock gates aside.
proc register_clock_pins {clock} {
    global block
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
        if {![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
            lappend pins $pin
        }
    }
    return $pins
}

# route the tree above its leaves on M5 and M6
set_backend_routing

# Size every clock gate to LVT ICGx3. Each register sits behind two gates (a root gate and its own),
# and the RTL's RVT ICGx1 costs about 30 ps at each, which puts the tree over its 350 ps budget.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
unset_dont_touch $clock_gates
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
    }
}
set_dont_touch $clock_gates
puts "cts: [llength $clock_gates] clock gates sized to ICGx3_ASAP7_75t_L"

proc centre_of_loads {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [location [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Take the test clock inputs of the rx_fclk and cfg_clk muxes off core_clk while the trees are
# built, so that each of those clocks gets a tree of its own from its port. Put rx_fclk's mux at
# its pin, which keeps the capture registers' insertion delay short, and cfg_clk's amid the cells
# that it clocks.
set core_clk_net [port_net core_clk]
set test_inputs {}
set muxes [dict create]
foreach clock {rx_fclk cfg_clk} {
    set mux [lsort -unique [lmap iterm [[port_net $clock] getITerms] {$iterm getInst}]]
    if {[llength $mux] != 1} {
        error "cts: $clock should feed one test clock mux, not [llength $mux] cells"
    }
    unset_dont_touch [get_cells [$mux getName]]
    foreach iterm [$mux getITerms] {
        if {[$iterm getNet] eq $core_clk_net} {
            lappend test_inputs $iterm
            $iterm disconnect
        }
    }
    if {$clock eq "rx_fclk"} {
        lassign [pin_location $clock] x y
        place_near $mux [expr {$x + 4.0}] $y
    } else {
        place_near $mux {*}[centre_of_loads [output_net $mux]]
    }
    dict set muxes $clock $mux
}

# Take the SRAM clock gates off the tree until the register tree stands, because the tree builder
# would give the SRAMs a macro tree that clocks them far ahead of their registers. Each gate goes
# back later onto a branch of its own parent's tree that makes the SRAM arrive with the registers.
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate [driver_of [[$inst findITerm clk] getNet]]
        if {$gate eq "NULL" || ![is_clock_gate $gate]} {
            error "cts: SRAM [$inst getName] is not clocked by a gate of its own"
        }
        dict set sram_gates $gate [[$gate findITerm CLK] getNet]
    }
}
unset_dont_touch [get_cells [lmap gate [dict keys $sram_gates] {$gate getName}]]
dict for {gate net} $sram_gates {
    [$gate findITerm CLK] disconnect
}

# Put the root buffer at the core centre. The trunk from the north pin needs no buffer, because
# the port drives it alone.
set root [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net $core_clk_net -buffer_name clock_root -net_name clock_root]
set root [$block findInst [get_full_name $root]]
place_near $root $core_x $core_y
set_dont_touch [get_cells [get_full_name $root]]

# Route both trunks on M5 and M6 at the least width with twice the spacing. Twice the least width is
# not in those layers' width tables, and the router then wrote the whole trunk at the least width
# as taper, without the spacing. The next legal width (0.12 um on M5) kept the rule but added 19 ps
# of insertion at SS, because the port's driver, not the wire, limits the trunk.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
assign_ndr -ndr clock_trunk -net core_clk
assign_ndr -ndr clock_trunk -net cfg_clk

# Keep the tree builder off the three port nets, which run from each pin to the root or to a mux.
set port_clocks [get_nets {core_clk cfg_clk rx_fclk}]
set_dont_touch $port_clocks

# Trace the TX lanes back from their pins to the lane registers and their gate.
proc register_behind {net} {
    set inst [driver_of $net]
    while {$inst ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
        set inst [driver_of [input_net $inst]]
    }
    return $inst
}
set data_gate [driver_of [[[register_behind [port_net {tx_lane0_data[0]}]] findITerm CLK] getNet]]
set clock_buffer [driver_of [port_net tx_fclk]]
set launch [driver_of [input_net $clock_buffer]]
set forward_net NULL
foreach iterm [$launch getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [driver_of $net] ne "NULL" && [is_clock_gate [driver_of $net]]} {
        set forward_net $net
    }
}
if {![is_clock_gate $data_gate] || $forward_net eq "NULL"} {
    error "cts: the TX lane registers or the launch cell are not behind a clock gate"
}
set forward_gate [driver_of $forward_net]

# Place the root clock gates beside the root: request, response and buffer paths, and the TX data
# gate with its forwarding copy next to it on the same net.
set root_net [output_net $root]
set root_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [string match *root_gate* [$inst getName]]} {
        lappend root_gates $inst
    }
}
lappend root_gates $data_gate $forward_gate
set offset [expr {-2.7 * [llength $root_gates] / 2}]
foreach inst $root_gates {
    place_near $inst [expr {$core_x + $offset}] [expr {$core_y - 0.54}]
    set offset [expr {$offset + 2.7}]
}

# Gather the other clock gates on core_clk itself, the race tracker's entry gates among them, in
# rows below the root gates. The tree above them runs at idle, so it should be short; the wires from
# the gates out to their registers toggle only while a gate is open.
set free_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && $inst ni $root_gates} {
        lappend free_gates $inst
    }
}
set gate_columns 10
set index 0
foreach inst $free_gates {
    set column [expr {$index % $gate_columns}]
    set row [expr {$index / $gate_columns}]
    place_near $inst [expr {$core_x + 2.7 * ($column - $gate_columns / 2)}] [expr {$core_y - 1.08 - 0.27 * $row}]
    incr index
}
puts "cts: [llength $free_gates] clock gates on core_clk placed below the root"

# Put the launch cell, its output buffer and the ungated TX control registers beside the
# tx_fclk pin, so that the forwarded clock leaves from the TX column like the lane bits.
lassign [pin_location tx_fclk] tx_pin_x tx_pin_y
place_near $clock_buffer [expr {$tx_pin_x + 2.2}] $tx_pin_y
place_near $launch [expr {$tx_pin_x + 4.0}] $tx_pin_y
set tx_controls {}
foreach iterm [$forward_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $launch} {
        set launch_clock $iterm
    } elseif {[$iterm isInputSignal]} {
        lappend tx_controls $inst
        place_near $inst [expr {$tx_pin_x + 5.5}] [expr {$tx_pin_y + 0.27 * [llength $tx_controls]}]
    }
}
legalize

# build the trees
estimate_parasitics -placement
clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
unset_dont_touch $port_clocks
set_propagated_clock [all_clocks]

# Keep the launch cell on the leaf of the TX control registers, which the tree balanced with the
# lane registers.
set forward_leaf [[[lindex $tx_controls 0] findITerm CLK] getNet]
if {[$launch_clock getNet] ne $forward_leaf} {
    $launch_clock disconnect
    $launch_clock connect $forward_leaf
}
puts "cts: launch cell [$launch getName] on leaf [$forward_leaf getName]"

# Delay the launch cell's clock by one buffer. The lane bits leave their registers through an
# inverter after the clock-to-output, and the launch cell alone beats them by about 30 ps.
set launch_pin [get_pins "[$launch getName]/[[$launch_clock getMTerm] getName]"]
unset_dont_touch [get_cells [$launch getName]]
set launch_delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $launch_pin -buffer_name tx_launch_delay \
    -net_name tx_launch_delay -location [list [expr {$tx_pin_x + 4.0}] [expr {$tx_pin_y + 0.54}]]]
set_dont_touch [list $launch_delay [get_cells [$launch getName]]]

# Return the clock pin of an odb instance for the timer.
proc clock_pin {inst pin} {
    get_pins "[$inst getName]/$pin"
}

# Return the nets of the tree that a gated clock net feeds through buffers alone.
proc branch_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend nets {*}[branch_nets [output_net $inst]]
        }
    }
    return $nets
}

proc distance_to {inst net} {
    lassign [location $inst] x y
    set nearest Inf
    foreach iterm [$net getITerms] {
        lassign [location [$iterm getInst]] pin_x pin_y
        set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    return $nearest
}

# Clock a gate from a net through a buffer of its own beside the net's driver, so that the net
# takes one small load whatever the distance to the gate.
proc hang_gate {gate net} {
    global block db sram_taps
    if {[dict exists $sram_taps $gate]} {
        set tap [dict get $sram_taps $gate]
        [$tap findITerm A] disconnect
    } else {
        set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_sram_tap_[dict size $sram_taps]]
        # A Verilog netlist cannot hold a cell and a wire of one name, so the net takes a suffix.
        set tap_net [odb::dbNet_create $block [$tap getName]_net]
        $tap_net setSigType CLOCK
        [$tap findITerm Y] connect $tap_net
        [$gate findITerm CLK] connect $tap_net
        dict set sram_taps $gate $tap
    }
    $tap setLocation {*}[[driver_of $net] getLocation]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
}

# Return the worst slacks of the SRAMs' own paths: setup at the slow corner and hold at the fast
# one, into their inputs and out of their read data.
proc sram_slacks {srams} {
    set worst [dict create setup_in 1e6 hold_in 1e6 setup_out 1e6 hold_out 1e6]
    foreach inst $srams {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set direction [get_property $pin direction]
            if {[get_name $pin] eq "clk" || $direction ni {input output}} {
                continue
            }
            set side [expr {$direction eq "input" ? "in" : "out"}]
            foreach {key property} [list setup_$side slack_max hold_$side slack_min] {
                set slack [get_property $pin $property]
                if {[string is double -strict $slack] && $slack < [dict get $worst $key]} {
                    dict set worst $key $slack
                }
            }
        }
    }
    return $worst
}

# Hang each SRAM gate on its parent's tree: first on the nearest net of it, to read the delay from
# that net to the SRAMs and the SRAMs' slacks, then on each of the six nets whose arrival comes
# nearest the goal, keeping the best. The goal is an arrival ahead of the registers' mean that
# lifts the SRAM inputs' hold at the fast corner to its margin, or that evens the input and read
# setup slacks where that is more, within the setup margin of the inputs and the hold margin of
# the read data. Fast-corner clock delays are about 0.63 of the slow ones. A gate that drives
# several SRAMs gets a buffer.
set sram_setup_margin 40.0
set sram_hold_margin 15.0
set fast_over_slow 0.63
estimate_parasitics -placement
set core_registers [register_clock_pins core_clk]
set core_mean [mean_arrival $core_registers slow]
set sram_taps [dict create]
dict for {gate parent} $sram_gates {
    set srams {}
    foreach iterm [[output_net $gate] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend srams [$iterm getInst]
        }
    }
    if {[llength $srams] > 1} {
        set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [lmap inst $srams {get_full_name [clock_pin $inst clk]}]] \
            -buffer_name sram_clock -net_name sram_clock]
        set_dont_touch $buffer
    }
    set candidates {}
    foreach net [branch_nets $parent] {
        set driver [driver_of $net]
        lappend candidates [list $net [distance_to $gate $net] [arrival [clock_pin $driver [expr {[is_clock_gate $driver] ? "GCLK" : "Y"}]] slow]]
    }
    set net [lindex [lsort -real -index 1 $candidates] 0 0]
    hang_gate $gate $net
    estimate_parasitics -placement
    set net_arrival [lindex [lsearch -inline -index 0 $candidates $net] 2]
    set late [expr {[arrival [clock_pin [lindex $srams 0] clk] slow] - $core_mean}]
    set slacks [sram_slacks $srams]
    dict with slacks {
        set for_hold [expr {($sram_hold_margin - $hold_in) / $fast_over_slow}]
        set even [expr {($setup_in - $setup_out) / 2.0}]
        set most [expr {min($setup_in - $sram_setup_margin, ($hold_out - $sram_hold_margin) / $fast_over_slow)}]
        set least [expr {$sram_setup_margin - $setup_out}]
    }
    set ahead [expr {max($for_hold, $even)}]
    set ahead [expr {$most >= $least ? max($least, min($most, $ahead)) : $even}]
    set goal [expr {$late - $ahead}]
    puts [format "cts: %s at %.1f ps from the register mean: setup in %.1f out %.1f, hold in %.1f out %.1f; goal %.1f ps" \
        [$gate getName] $late {*}[lmap key {setup_in setup_out hold_in hold_out} {dict get $slacks $key}] $goal]
    set ranked [lsort -real -index 0 [lmap candidate $candidates {
        list [expr {abs([lindex $candidate 2] - $net_arrival + $late - $goal)}] [lindex $candidate 0]
    }]]
    set best [list [expr {abs($late - $goal)}] $net]
    foreach entry [lrange $ranked 0 5] {
        set net [lindex $entry 1]
        hang_gate $gate $net
        estimate_parasitics -placement
        set error [expr {abs([arrival [clock_pin [lindex $srams 0] clk] slow] - $core_mean - $goal)}]
        if {$error < [lindex $best 0]} {
            set best [list $error $net]
        }
    }
    hang_gate $gate [lindex $best 1]
    estimate_parasitics -placement
    set late [expr {[arrival [clock_pin [lindex $srams 0] clk] slow] - $core_mean}]
    set slacks [sram_slacks $srams]
    puts [format "cts: %s clocked from %s, its %d SRAMs %.1f ps from the register mean: setup in %.1f out %.1f, hold in %.1f out %.1f" \
        [$gate getName] [[[[dict get $sram_taps $gate] findITerm A] getNet] getName] [llength $srams] $late \
        {*}[lmap key {setup_in setup_out hold_in hold_out} {dict get $slacks $key}]]
}
set_dont_touch [get_cells [lmap gate [dict keys $sram_gates] {$gate getName}]]
set moved [concat $moved [dict values $sram_taps]]

# Delay cfg_clk ahead of its mux until its registers' mean arrival meets core_clk's at the slow
# corner, because the two clocks are timed together.
set cfg_registers [register_clock_pins cfg_clk]
set cfg_mux [dict get $muxes cfg_clk]
set cfg_inputs [lmap iterm [[port_net cfg_clk] getITerms] {get_full_name [clock_pin [$iterm getInst] [[$iterm getMTerm] getName]]}]
lassign [location $cfg_mux] cfg_x cfg_y
estimate_parasitics -placement
set core_mean [mean_arrival $core_registers slow]
set cfg_mean [mean_arrival $cfg_registers slow]
set delays {}
while {$cfg_mean < $core_mean - 10.0 && [llength $delays] < 24} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $cfg_inputs] \
        -buffer_name cfg_clock_delay -net_name cfg_clock_delay -location [list [expr {$cfg_x - 1.0 - 0.6 * [llength $delays]}] $cfg_y]]
    lappend delays $buffer
    set cfg_inputs [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
    estimate_parasitics -placement
    set cfg_mean [mean_arrival $cfg_registers slow]
}
if {[llength $delays]} {
    set_dont_touch $delays
}
puts [format "cts: %d buffers ahead of the cfg_clk mux; cfg_clk mean %.1f ps, core_clk mean %.1f ps" [llength $delays] $cfg_mean $core_mean]

# Feed the test clock inputs of both muxes from a tap at the core_clk pin, which leads the root by
# about 26 ps at FF. In shift mode the rx_fclk tree hangs on that tap through its mux. With the tap
# beside the root, the rx registers arrived 46 ps after core_clk's mean at FF, and the capture
# registers' D pins, which the scan flop times even with scan_en high, took two hold buffers each
# (514 in run 36). The tag column blocks the rows under the pin, so the tap lands beside it, and
# its stub costs core_clk about 5 ps of insertion at SS.
set tap [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] clock_test_tap]
lassign [pin_location core_clk] pin_x pin_y
place_near $tap $pin_x [expr {$pin_y - 4.0}]
[$tap findITerm A] connect $core_clk_net
set tap_net [odb::dbNet_create $block clock_test_tap_net]
$tap_net setSigType CLOCK
[$tap findITerm Y] connect $tap_net
foreach iterm $test_inputs {
    $iterm connect $tap_net
}
set_dont_touch [get_cells [concat clock_test_tap [lmap mux [dict values $muxes] {$mux getName}]]]

# link the scan chains again by clock leaf, ahead of hold repair
source [file dirname [info script]]/scan_order.tcl

# legalize and check the root gates' distance from the root
lappend moved $tap
legalize
lassign [location $root] root_x root_y
foreach inst $root_gates {
    lassign [location $inst] x y
    set distance [expr {hypot($x - $root_x, $y - $root_y)}]
    if {$distance > 20.0} {
        error [format "cts: root gate %s stands %.1f um from the root" [$inst getName] $distance]
    }
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair setup at the slow corner and hold at the fast one. Hold buffers go in front of the SRAM
# pins, in the channels beside them.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# Put a buffer back on any input port whose buffer setup repair took out (snpreq_ready in run 33),
# since sign-off wants one between each port and its logic. Inputs that keep their buffer get no
# second one. Outputs are left alone, because the command buffers 141 of them again at every call.
buffer_ports -inputs

# Give the setup slack beyond a margin back as RVT cells before hold repair, so that hold repair
# counts the slower data paths.
source [file dirname [info script]]/vt_recover.tcl
recover_vt $::env(VT_MARGIN)

# Free the hold buffers for hold repair alone. The input ports and the SRAM inputs each need about
# 50 ps at the fast corner, which takes five BUFx2 but two HB4xp67.
set hold_buffers [get_lib_cells */HB*xp67_ASAP7_75t_$hold_cell_vt]
unset_dont_use $hold_buffers

# Delay each input port that misses hold at its port buffer, so that its hold delay stands by the
# port, ahead of every load, rather than in front of each register of a wide line path. The port
# buffer itself becomes a hold buffer first, and more follow it where needed. The first round
# measures that step at each port, the next two add what is left.
# A port keeps at least 60 ps of setup slack at the slow corner. Clock ports are left alone.
set port_hold_margin 8.0
set port_hold_cell HB4xp67_ASAP7_75t_$hold_cell_vt
proc port_slacks {} {
    set found {}
    set clock_ports [get_ports {core_clk cfg_clk rx_fclk}]
    foreach port [get_ports -filter "direction == input"] {
        if {$port in $clock_ports} {
            continue
        }
        set hold [get_property $port slack_min]
        set setup [get_property $port slack_max]
        if {[string is double -strict $hold] && [string is double -strict $setup] && $hold < $::port_hold_margin} {
            dict set found [get_name $port] [list $hold $setup]
        }
    }
    return $found
}
proc delay_port {name} {
    global block db
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]]} {
            if {[[$inst getMaster] getName] ne $::port_hold_cell} {
                $inst swapMaster [$db findMaster $::port_hold_cell]
                return
            }
            set net [output_net $inst]
        }
    }
    if {[driver_of $net] eq "NULL"} {
        lassign [pin_location $name] x y
    } else {
        lassign [location [driver_of $net]] x y
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_hold_cell -location [list $x $y] \
        -buffer_name port_hold -net_name port_hold
}
estimate_parasitics -placement
set short [port_slacks]
set step {}
set short [dict filter $short script {name slacks} {expr {[lindex $slacks 1] > 100.0}}]
dict for {name slacks} $short {
    delay_port $name
}
estimate_parasitics -placement
set after [port_slacks]
foreach name [dict keys $short] {
    set before [lindex [dict get $short $name] 0]
    set now [expr {[dict exists $after $name] ? [lindex [dict get $after $name] 0] : $port_hold_margin}]
    lappend step [expr {$now - $before}]
}
set step [expr {max(3.0, [lindex [lsort -real $step] [expr {[llength $step] / 2}]])}]
puts [format "cts: %d input ports short of %.0f ps of hold, %.1f ps a buffer" [dict size $short] $port_hold_margin $step]
for {set round 1} {$round <= 2} {incr round} {
    set added 0
    dict for {name slacks} [port_slacks] {
        lassign $slacks hold setup
        set count [expr {int(ceil(($port_hold_margin - $hold) / $step))}]
        if {$setup - 1.6 * $count * $step < 60.0} {
            continue
        }
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            delay_port $name
            incr added
        }
    }
    estimate_parasitics -placement
    puts [format "cts: round %d, %d port hold buffers, %d ports still short" $round $added [dict size [port_slacks]]]
}

# Make the RX lane port buffers hold cells as well. These ports miss hold only in shift mode, where
# they count from core_clk's mean arrival and reach their capture registers through the reset gate
# alone. Their setup slack at the slow corner is about 200 ps.
foreach port [get_ports rx_lane*] {
    delay_port [get_name $port]
}

repair_timing -hold -hold_margin 5 -max_buffer_percent 40 {*}$::env(CTS_HOLD_ARGS)
set_dont_use $hold_buffers

# Mend slew and load once more, because a hold buffer put in front of a net with many loads
# can be too weak for them (74 pins over the slew limit at sign-off without this).
repair_design
detailed_placement
check_placement -verbose
source [file dirname [info script]]/check_supply.tcl

# report the tree and the timing at both corners
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
