# Spare cells for metal-only ECOs
#
# Each cluster holds the mix of flow/settings.tcl. The clusters go where the placed logic is: the
# centres of a weighted k-means over the placed cells, pulled toward the farthest cells, each moved
# onto the nearest placed cell, so that none lands on a macro or in a channel. Every input is tied low through the cluster's tie
# cell and every output is left open. The combinational spares are dont_touch; the flops are not,
# since the tree builder stops on a dont_touch flop (their clock pins are tied, so no tree reaches
# them). The detailed placement stage legalizes them with the rest.

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc is_functional {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match TAPCELL* [$master getName]] && [$inst isPlaced]}
}

# placed logic in bins of eight rows
set bin [expr {8 * $row_height}]
set weights [dict create]
set functional 0
foreach inst [$block getInsts] {
    if {![is_functional $inst]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        error "spares: [$inst getName] is already placed"
    }
    incr functional
    lassign [$inst getLocation] x y
    dict incr weights "[expr {$x / $bin}] [expr {$y / $bin}]"
}
set points {}
dict for {key weight} $weights {
    lassign $key bx by
    lappend points [list [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}] $weight]
}
puts "spares: $functional placed cells in [llength $points] bins"

# seed on a regular grid over the core, columns by rows in its aspect
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(sqrt($spare_clusters * double($width) / $height)))}]
set rows [expr {int(ceil(double($spare_clusters) / $columns))}]
set centres {}
for {set i 0} {$i < $spare_clusters} {incr i} {
    set column [expr {$i % $columns}]
    set row [expr {$i / $columns}]
    lappend centres [list [expr {[$core xMin] + ($column + 0.5) * $width / $columns}] \
        [expr {[$core yMin] + ($row + 0.5) * $height / $rows}]]
}

proc nearest {centres x y} {
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# weighted k-means
for {set pass 0} {$pass < 30} {incr pass} {
    set sums [lrepeat $spare_clusters {0.0 0.0 0}]
    foreach point $points {
        lassign $point x y weight
        set index [lindex [nearest $centres $x $y] 0]
        lassign [lindex $sums $index] sx sy sw
        lset sums $index [list [expr {$sx + $weight * $x}] [expr {$sy + $weight * $y}] [expr {$sw + $weight}]]
    }
    set moved 0.0
    set next {}
    foreach centre $centres sum $sums {
        lassign $sum sx sy sw
        if {$sw == 0} {
            lappend next $centre
            continue
        }
        set new [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
        set moved [expr {max($moved, abs([lindex $new 0] - [lindex $centre 0]) + abs([lindex $new 1] - [lindex $centre 1]))}]
        lappend next $new
    }
    set centres $next
    if {$moved < $site_width} {
        break
    }
}
puts "spares: centres settled after [expr {$pass + 1}] passes"

# Move each centre onto the nearest placed cell that has room around it for a compact cluster: clear
# of the core edge and of the macros by a few rows, where the legalizer spread a cluster along the
# bottom rows over 39 um in run 38.
set clearance [expr {round($spare_clearance * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
proc has_room {x y} {
    global core clearance macros
    if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance ||
        $y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} {
        return 0
    }
    foreach box $macros {
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
            $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
            return 0
        }
    }
    return 1
}

# Pull the centres toward the cells farthest from them, because the k-means weighs the dense middle
# and left the top corner 65 um from a spare in run 44. Each pass puts every centre in the middle of
# its bins' spread along both diagonals, where the Manhattan distance to the farthest bin is least,
# and the passes keep the set of centres with the shortest reach.
proc farthest {centres points} {
    set worst 0.0
    foreach point $points {
        lassign $point x y
        set worst [expr {max($worst, [lindex [nearest $centres $x $y] 1])}]
    }
    return $worst
}
# keep each pulled centre on a bin that has room for a cluster
set room_bins {}
foreach point $points {
    lassign $point x y
    if {[has_room $x $y]} {
        lappend room_bins [list $x $y]
    }
}
proc snap {x y} {
    global room_bins
    lindex $room_bins [lindex [nearest $room_bins $x $y] 0]
}
set centres [lmap centre $centres {snap {*}$centre}]
set best_centres $centres
set best_reach [farthest $centres $points]
puts [format "spares: k-means reach over the bins %.1f um" [expr {$best_reach / double($dbu)}]]
for {set pass 0} {$pass < 30} {incr pass} {
    set spans [lrepeat $spare_clusters {Inf -Inf Inf -Inf}]
    foreach point $points {
        lassign $point x y
        set index [lindex [nearest $centres $x $y] 0]
        lassign [lindex $spans $index] sum_min sum_max difference_min difference_max
        set sum [expr {$x + $y}]
        set difference [expr {$x - $y}]
        lset spans $index [list [expr {min($sum_min, $sum)}] [expr {max($sum_max, $sum)}] \
            [expr {min($difference_min, $difference)}] [expr {max($difference_max, $difference)}]]
    }
    set next {}
    foreach centre $centres span $spans {
        lassign $span sum_min sum_max difference_min difference_max
        if {$sum_min == Inf} {
            lappend next $centre
            continue
        }
        set sum [expr {($sum_min + $sum_max) / 2.0}]
        set difference [expr {($difference_min + $difference_max) / 2.0}]
        lappend next [snap [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]
    }
    set centres $next
    set reach [farthest $centres $points]
    if {$reach < $best_reach} {
        set best_reach $reach
        set best_centres $centres
    }
}
set centres $best_centres
puts [format "spares: reach over the bins %.1f um after the pull" [expr {$best_reach / double($dbu)}]]

set anchors {}
foreach centre $centres {
    lappend anchors [list Inf 0 0]
}
foreach inst [$block getInsts] {
    if {![is_functional $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {![has_room $x $y]} {
        continue
    }
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < [lindex $anchors $index 0]} {
            lset anchors $index [list $distance $x $y]
        }
        incr index
    }
}

set anchor_points [lmap anchor $anchors {lrange $anchor 1 2}]

# create the clusters: the cells in a block of a few rows, centred on its anchor
set tie_master [$db findMaster $spare_tie]
set created 0
set cluster 0
foreach anchor $anchors {
    incr cluster
    lassign $anchor -> ax ay
    set prefix [format spare_c%02d $cluster]
    set masters [list [list tie $tie_master]]
    foreach {kind name count} $spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name"
        }
        for {set i 1} {$i <= $count} {incr i} {
            lappend masters [list ${kind}_$i $master]
        }
    }
    set total 0
    foreach entry $masters {
        incr total [[lindex $entry 1] getWidth]
    }
    set row_width [expr {$total / $spare_rows}]
    set left [expr {($ax - $row_width / 2) / $site_width * $site_width}]
    set x $left
    set y [expr {[$core yMin] + ($ay - [$core yMin]) / $row_height * $row_height - $spare_rows / 2 * $row_height}]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    foreach entry $masters {
        lassign $entry kind master
        if {$x - $left >= $row_width} {
            set x $left
            incr y $row_height
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "tie"} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        incr created
    }
}

# keep repair, threshold-voltage recovery and hold repair off the combinational spares
set kept [get_cells -filter "ref_name !~ SDFH*" spare_*]
set_dont_touch $kept
set_dont_touch [get_nets spare_*]
puts "spares: $created cells in $cluster clusters, [llength $kept] of them dont_touch"

# reach: the farthest placed cell from its nearest cluster
set reach 0.0
foreach inst [$block getInsts] {
    if {![is_functional $inst] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set reach [expr {max($reach, [lindex [nearest $anchor_points $x $y] 1])}]
}
puts [format "spares: reach %.1f um, planned %.1f um" [expr {$reach / double($dbu)}] $spare_reach]

source [file dirname [info script]]/check_constraints.tcl
source [file dirname [info script]]/check_supply.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
