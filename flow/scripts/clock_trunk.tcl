# Core clock tree: leaf buffers, H-tree and root, built from the floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# A point with no row under it (on a macro or its halo) moves sideways to the nearest spot with room for the cell,
# first towards the core's middle, so that mirrored nodes stay mirrored. Run 018 put the quarter nodes on the seam
# between two abutting macros, and the legalizer then took both 18.5 um to the west, which made one half of the tree
# 37 um longer than the other.
set ::yee_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::yee_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::yee_rows [expr {([$box yMin] - [$core yMin]) / $::yee_row_height}] [list [$box xMin] [$box xMax]]
}

proc yee_blocked {x y margin} {
    set core [[ord::get_db_block] getCoreArea]
    set key [expr {($y - [$core yMin]) / $::yee_row_height}]
    if {[dict exists $::yee_rows $key]} {
        foreach segment [dict get $::yee_rows $key] {
            lassign $segment x0 x1
            if {$x - $margin >= $x0 && $x + $margin <= $x1} {
                return 0
            }
        }
    }
    return 1
}

proc yee_free_point {x y margin} {
    set core [[ord::get_db_block] getCoreArea]
    set inward [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
    set step [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 4}]
    for {set k 0} {$k < 1000} {incr k} {
        foreach direction [list $inward [expr {-$inward}]] {
            set free_x [expr {$x + $direction * $k * $step}]
            if {![yee_blocked $free_x $y $margin]} {
                return [list $free_x $y]
            }
        }
    }
    return [list $x $y]
}

# A buffer's output net gets its own name. With the buffer's name, the SPEF's internal nodes of the net (NAME:53)
# read as pins of the instance, which the timer drops (STA-1652 in run 023's ECO sessions).
proc yee_clock_buffer {cell name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lassign [yee_free_point $x $y [expr {[$cell getWidth] / 2}]] x y
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# clock pins of the tree
# Gate copies are leaves of the tree already. Registers take leaf buffers in the groups that the copies use, and
# the leaf buffer matches the copy in delay at that load (BUFx4f and ICGx4 are within 3 ps from 5 to 20 fF), so
# gated and free registers arrive together. A memory clock pin loads as much as 50 register clock pins and gets a
# stronger buffer of its own.
set leaves {}
set sinks {}
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend leaves $iterm
    } elseif {[[$inst getMaster] isBlock]} {
        lappend memory_pins $iterm
    } else {
        set box [$inst getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

set leaf_master [[ord::get_db] findMaster $::env(YEE_LEAF_BUFFER)]
set span [expr {round($::env(YEE_GATE_SPAN) * $units)}]
set index 0
foreach group [yee_split_sinks $sinks $::env(YEE_GATE_SINKS) $span] {
    set x 0
    set y 0
    foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set buffer [yee_clock_buffer $leaf_master clock_leaf_$index [expr {$x / [llength $group]}] \
        [expr {$y / [llength $group]}]]
    foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect [[$buffer findITerm Y] getNet]
    }
    lappend leaves [$buffer findITerm A]
    incr index
}
set memory_master [[ord::get_db] findMaster $::env(YEE_MEMORY_BUFFER)]
foreach iterm $memory_pins {
    set box [$iterm getBBox]
    set buffer [yee_clock_buffer $memory_master clock_leaf_$index [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend leaves [$buffer findITerm A]
    incr index
}
utl::report "yee_tile: clk leaves: [expr {[llength $leaves] - $index}] gate copies, $index leaf buffers\
    ([llength $memory_pins] at memories)"

# H-tree
# Each node halves its region across the longer side, or quarters it where the region is about square, and stands
# at the region's centre, so every path from the centre to a tap has the same length and the same number of
# buffers. A region no larger than YEE_TAP_SPAN on either side ends in taps, each driving at most YEE_TAP_LEAVES
# leaves from their centre, so that a crowded region gets taps side by side instead of one slow one. Empty regions
# are dropped. An edge longer than YEE_TRUNK_REACH gets repeaters along it, the same on every branch of
# its level.
proc yee_tree_node {x0 y0 x1 y1 leaves name} {
    global yee_tree
    if {![llength $leaves]} {
        return ""
    }
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width <= $yee_tree(tap) && $height <= $yee_tree(tap)} {
        set points {}
        foreach leaf $leaves {
            lappend points [list $leaf {*}[yee_leaf_point $leaf]]
        }
        set taps {}
        set index 0
        foreach group [yee_split_sinks $points $yee_tree(leaves) [expr {2 * $yee_tree(tap)}]] {
            set x 0
            set y 0
            foreach point $group {
                incr x [lindex $point 1]
                incr y [lindex $point 2]
            }
            set tap [yee_clock_buffer $yee_tree(master) ${name}_tap$index [expr {$x / [llength $group]}] \
                [expr {$y / [llength $group]}]]
            foreach point $group {
                [lindex $point 0] connect [[$tap findITerm Y] getNet]
            }
            lappend taps $tap
            lappend yee_tree(tap_insts) $tap
            incr yee_tree(taps)
            incr index
        }
        return $taps
    }

    set xs [list $x0 [expr {($x0 + $x1) / 2}] $x1]
    set ys [list $y0 [expr {($y0 + $y1) / 2}] $y1]
    if {$width >= 2 * $height} {
        set ys [list $y0 $y1]
    } elseif {$height >= 2 * $width} {
        set xs [list $x0 $x1]
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set subs {}
    set child 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            lassign [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]] cx0 cy0 cx1 cy1
            set inside {}
            foreach leaf $leaves {
                lassign [yee_leaf_point $leaf] leaf_x leaf_y
                if {$leaf_x >= $cx0 && $leaf_x < $cx1 && $leaf_y >= $cy0 && $leaf_y < $cy1} {
                    lappend inside $leaf
                }
            }
            foreach sub [yee_tree_node $cx0 $cy0 $cx1 $cy1 $inside ${name}_$child] {
                lappend subs [list $sub {*}[yee_leaf_point [$sub findITerm A]] [expr {($cx0 + $cx1) / 2}] \
                    [expr {($cy0 + $cy1) / 2}]]
            }
            incr child
        }
    }

    # A node above a crowded region drives up to 21 taps (run 018) and lags the others by 15 ps, so its taps are
    # shared among copies of the node, at most YEE_NODE_FANOUT each. The copies stand where the node would, so
    # that the edges from the level above keep their length.
    set groups [yee_split_sinks $subs $yee_tree(fanout) [expr {1 << 40}]]
    set nodes {}
    foreach group $groups {
        set node [yee_clock_buffer $yee_tree(master) \
            [expr {[llength $nodes] ? "${name}_copy[llength $nodes]" : $name}] $x $y]
        foreach sub $group {
            lassign $sub load - - load_x load_y
            yee_tree_edge $node $x $y $load $load_x $load_y
        }
        lappend nodes $node
    }
    return $nodes
}

# An edge runs along x, then along y, with repeaters spread evenly over its length.
proc yee_tree_edge {driver x y load load_x load_y} {
    global yee_tree
    set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set repeaters [expr {($length - 1) / $yee_tree(reach)}]
    set net [[$driver findITerm Y] getNet]
    for {set k 1} {$k <= $repeaters} {incr k} {
        set along [expr {$length * $k / ($repeaters + 1)}]
        set dx [expr {abs($load_x - $x)}]
        if {$along <= $dx} {
            set px [expr {$x + ($load_x > $x ? $along : -$along)}]
            set py $y
        } else {
            set px $load_x
            set py [expr {$y + ($load_y > $y ? $along - $dx : $dx - $along)}]
        }
        set repeater [yee_clock_buffer $yee_tree(master) "[$load getName]_repeater$k" $px $py]
        [$repeater findITerm A] connect $net
        set net [[$repeater findITerm Y] getNet]
        incr yee_tree(repeaters)
    }
    [$load findITerm A] connect $net
}

# centre of a pin's cell, held inside the core
proc yee_leaf_point {iterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [[$iterm getInst] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    return [list $x $y]
}

set ::yee_tree(master) [[ord::get_db] findMaster $::env(YEE_CLOCK_BUFFER)]
set ::yee_tree(tap) [expr {round($::env(YEE_TAP_SPAN) * $units)}]
set ::yee_tree(reach) [expr {round($::env(YEE_TRUNK_REACH) * $units)}]
set ::yee_tree(leaves) $::env(YEE_TAP_LEAVES)
set ::yee_tree(fanout) $::env(YEE_NODE_FANOUT)
set ::yee_tree(taps) 0
set ::yee_tree(tap_insts) {}
set ::yee_tree(repeaters) 0
foreach leaf $leaves {
    $leaf disconnect
}
set center [yee_tree_node [$core xMin] [$core yMin] [$core xMax] [$core yMax] $leaves clock_tree]

# root at the pin
# The port's driver is weak, so the root buffer stands just inside the core below the pin and carries the
# drop to the centre.
set pin [$clock_port getBBox]
set root [yee_clock_buffer $::yee_tree(master) clock_root [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {[$core yMax] - [$::yee_tree(master) getHeight]}]]
[$root findITerm A] connect $clock_net
lassign [yee_leaf_point [$center findITerm A]] center_x center_y
yee_tree_edge $root [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMax] $center $center_x $center_y
global_connect
utl::report "yee_tile: clk H-tree with $::yee_tree(taps) taps and $::yee_tree(repeaters) repeaters"

# Balancing
# The upper levels are symmetric, but the last three drive whatever the placement put under them: a node 1 to 21 taps,
# a tap 1 to 12 leaves and a leaf 1 to 16 registers. On run 018's tree their delays spread by 15, 11 and 14 ps at SS
# with the M6 estimate. Each of these levels in turn, from the top, is sized from a short list so that the mean
# arrivals under its buffers come as close together as the sizes allow. The level above changes little, because
# within a list the input capacitances differ by at most 1.5 fF.
proc yee_arrival_below {inst} {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set sum 0.0
    set count 0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "NULL"} {
            set sum [expr {$sum + [$path arrival]}]
            incr count
        }
    }
    return [expr {$count ? 1e12 * $sum / $count : ""}]
}

# groups: a list of instance lists, each with its list of sizes
proc yee_balance {name groups} {
    set db [ord::get_db]
    set insts {}
    foreach {members masters} $groups {
        foreach inst $members {
            lappend insts $inst
            set original($inst) [[$inst getMaster] getName]
            set choices($inst) $masters
        }
    }
    set rounds [tcl::mathfunc::max {*}[lmap {members masters} $groups {llength $masters}]]
    set values {}
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $insts {
            $inst swapMaster [$db findMaster [lindex $choices($inst) [expr {min($round, [llength $choices($inst)] - 1)}]]]
        }
        estimate_parasitics -placement
        sta::find_timing_cmd 1
        foreach inst $insts {
            set master [[$inst getMaster] getName]
            set arrival($inst,$master) [yee_arrival_below $inst]
            if {$arrival($inst,$master) ne ""} {
                lappend values $arrival($inst,$master)
            }
        }
    }

    # The target steps across the range by 1 ps, each buffer takes the size nearest to it, and the target with the
    # smallest spread wins, the earliest of equals.
    set best {}
    for {set target [tcl::mathfunc::min {*}$values]} {$target <= [tcl::mathfunc::max {*}$values]} {set target [expr {$target + 1.0}]} {
        set low 1e9
        set high -1e9
        set picks {}
        foreach inst $insts {
            set nearest $original($inst)
            set distance 1e9
            foreach master $choices($inst) {
                set value $arrival($inst,$master)
                if {$value ne "" && abs($value - $target) < $distance} {
                    set nearest $master
                    set distance [expr {abs($value - $target)}]
                }
            }
            lappend picks $nearest
            if {$distance < 1e9} {
                set low [expr {min($low, $arrival($inst,$nearest))}]
                set high [expr {max($high, $arrival($inst,$nearest))}]
            }
        }
        if {![llength $best] || $high - $low < [lindex $best 0] - 0.5} {
            set best [list [expr {$high - $low}] $target $picks]
        }
    }

    set counts {}
    foreach inst $insts master [lindex $best 2] {
        $inst swapMaster [$db findMaster $master]
        dict incr counts $master
    }
    estimate_parasitics -placement
    utl::report [format "yee_tile: %s balanced at %.0f ps, spread %.1f ps: %s" $name [lindex $best 1] [lindex $best 0] \
        [join [lsort -stride 2 $counts]]]
}

set_propagated_clock [get_clocks clk]
set nodes {}
foreach tap $::yee_tree(tap_insts) {
    foreach iterm [[[$tap findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set nodes [$iterm getInst] 1
        }
    }
}
set gates {}
set buffers {}
set memory_buffers {}
foreach leaf $leaves {
    set inst [$leaf getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {[[$inst getMaster] getName] eq $::env(YEE_MEMORY_BUFFER)} {
        lappend memory_buffers $inst
    } else {
        lappend buffers $inst
    }
}
set trunk_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
    BUFx24_ASAP7_75t_SL}
yee_balance "last nodes" [list [dict keys $nodes] $trunk_sizes]
yee_balance taps [list $::yee_tree(tap_insts) $trunk_sizes]
yee_balance leaves [list $gates {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL} \
    $buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
    $memory_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
