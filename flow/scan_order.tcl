# Scan chain order by clock leaf

# Sourced by the clock tree stage once the trees stand. The chains were stitched by location before
# the tree, so that a flop's QN often fed the SI of a flop on another branch, which took thousands of
# hold buffers. Each clock domain keeps its chains and their count, but its flops are linked again
# leaf by leaf: the leaves in a snake through 20 um bands, and the flops of a leaf in a snake through
# 2 um bands, so that most links join two flops of one leaf net.

set scan_band_leaf 20.0
set scan_band_flop 2.0

proc scan_net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

proc scan_is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Return the SI pins that a net reaches, directly or through buffers and inverters.
proc scan_inputs_reached {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[scan_is_repeater $inst]} {
            set out [scan_net_of $inst Y]
            if {$out ne "NULL"} {
                lappend found {*}[scan_inputs_reached $out]
            }
        }
    }
    return $found
}

proc scan_location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Order items {name x y} in a snake through horizontal bands of the given height.
proc scan_snake {items band} {
    set keyed {}
    foreach item $items {
        lassign $item name x y
        set row [expr {int(floor($y / $band))}]
        lappend keyed [list $name $row [expr {$row % 2 ? -$x : $x}]]
    }
    lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}
}

# read the chains as stitched, with each chain's clock from the chain list
set chain_clock [dict create]
set list_in [open $::env(CHAINS_IN)]
while {[gets $list_in line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line "\t"] chain position name clock
    dict set chain_clock $chain $clock
}
close $list_in

set old_chains [dict create]
dict for {chain clock} $chain_clock {
    set gate [$block findInst scan_in_gate_$chain]
    set members {}
    set net [scan_net_of $gate Y]
    while 1 {
        set inputs [scan_inputs_reached $net]
        if {[llength $inputs] != 1} {
            error "scan: a link of chain $chain reaches [llength $inputs] scan inputs"
        }
        set flop [[lindex $inputs 0] getInst]
        lappend members $flop
        set net [scan_net_of $flop QN]
        set tail_gate [$block findInst scan_out_gate_$chain]
        if {[[$tail_gate findITerm B] getNet] eq $net} {
            break
        }
    }
    dict set old_chains $chain $members
}

# Find each synchronizer's first stage, which must stay directly ahead of its second stage, as the
# stitch before the tree placed it.
set second_stage [dict create]
dict for {chain members} $old_chains {
    foreach flop [lrange $members 0 end-1] next [lrange $members 1 end] {
        if {[string match *first_stage* [$flop getName]]} {
            dict set second_stage $flop $next
        }
    }
}

# order each domain's flops leaf by leaf and share them out over the domain's chains
set new_chains [dict create]
foreach clock [lsort -unique [dict values $chain_clock]] {
    set chains [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]
    set flops {}
    foreach chain $chains {
        lappend flops {*}[dict get $old_chains $chain]
    }
    set seconds [dict values [dict filter $second_stage script {first second} {expr {$first in $flops}}]]
    set leaves [dict create]
    foreach flop $flops {
        if {$flop ni $seconds} {
            dict lappend leaves [[scan_net_of $flop CLK] getName] [list $flop {*}[scan_location $flop]]
        }
    }
    set centres {}
    dict for {leaf members} $leaves {
        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        lappend centres [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set order {}
    foreach leaf [scan_snake $centres $scan_band_leaf] {
        foreach flop [scan_snake [dict get $leaves $leaf] $scan_band_flop] {
            lappend order $flop
            if {[dict exists $second_stage $flop]} {
                lappend order [dict get $second_stage $flop]
            }
        }
    }
    if {[llength $order] != [llength $flops]} {
        error "scan: $clock has [llength $flops] flops, [llength $order] ordered"
    }

    # Cut the order into equal chains, never between a first stage and its second stage.
    set start 0
    set index 0
    foreach chain $chains {
        set end [expr {[incr index] * [llength $order] / [llength $chains]}]
        while {$end < [llength $order] && [string match *first_stage* [[lindex $order [expr {$end - 1}]] getName]]} {
            incr end
        }
        dict set new_chains $chain [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
}

# Take every scan input off its net, then link the chains in their new order.
set old_repeaters {}
dict for {chain members} $old_chains {
    foreach flop $members {
        set iterm [$flop findITerm SI]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [scan_is_repeater [$driver getInst]]} {
            lappend old_repeaters [$driver getInst]
        }
        $iterm disconnect
    }
    [[$block findInst scan_out_gate_$chain] findITerm B] disconnect
}
dict for {chain members} $new_chains {
    set in_gate [$block findInst scan_in_gate_$chain]
    set out_gate [$block findInst scan_out_gate_$chain]
    set out_buffer [$block findInst scan_out_buffer_$chain]
    [[lindex $members 0] findITerm SI] connect [scan_net_of $in_gate Y]
    foreach flop [lrange $members 0 end-1] next [lrange $members 1 end] {
        [$next findITerm SI] connect [scan_net_of $flop QN]
    }
    [$out_gate findITerm B] connect [scan_net_of [lindex $members end] QN]
    foreach {inst flop} [list $in_gate [lindex $members 0] $out_gate [lindex $members end] $out_buffer [lindex $members end]] {
        $inst setLocation {*}[$flop getLocation]
        $inst setPlacementStatus PLACED
    }
}

# Remove the buffers that fed the old links and drive nothing now.
set removed 0
while {[llength $old_repeaters]} {
    set next_round {}
    foreach inst [lsort -unique $old_repeaters] {
        set out [scan_net_of $inst Y]
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
            continue
        }
        set in [scan_net_of $inst A]
        set driver [$in getFirstOutput]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        if {$driver ne "NULL" && [scan_is_repeater [$driver getInst]]} {
            lappend next_round [$driver getInst]
        }
        incr removed
    }
    set old_repeaters $next_round
}

# write the new chain list
set list_out [open $::env(OUT).chains w]
puts $list_out "# Chains from scan_in\[chain\] to scan_out\[chain\], gated by test_mode, ordered by clock leaf after"
puts $list_out "# the tree. Each scan flop's QN gives the complement of its SI, so a chain inverts at every flop."
puts $list_out "# chain\tposition\tinstance\tclock"
set links_in_leaf 0
set links 0
dict for {chain members} $new_chains {
    set position 0
    foreach flop $members {
        puts $list_out "$chain\t[incr position]\t[string map {\\ {}} [$flop getName]]\t[dict get $chain_clock $chain]"
    }
    foreach flop [lrange $members 0 end-1] next [lrange $members 1 end] {
        incr links
        if {[scan_net_of $flop CLK] eq [scan_net_of $next CLK]} {
            incr links_in_leaf
        }
    }
    puts [format "scan: chain %2d on %-8s %5d flops" $chain [dict get $chain_clock $chain] [llength $members]]
}
close $list_out
puts "scan: $links_in_leaf of $links links within one clock leaf, $removed buffers of the old links removed"
