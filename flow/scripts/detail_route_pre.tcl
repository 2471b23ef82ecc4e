# Detailed routing: rule (a) spacing and planned M6 spans for the clock nets above the leaf level

# ORFS sources this hook inside a procedure, so the variables that the procedures below share are made global.
global dbu row_height bucket_width pad_buckets gcell across along removed segments placed \
    tracks m7_tracks refusals column_xs column_ys column_half join_reach yee_trunk_keepouts yee_gcell_pattern_y

# A clock net that drives no register or memory clock pin directly is above the leaf level, as the global router
# defines it when it keeps those nets on M6 and M7. They get the double-spacing rule only now. Given to the global
# router, the rule made it drop the rule again net by net in congested spots and restart its 30 iterations each time
# (GRT-0273, run 012); the detailed router honours it in full.
proc yee_is_register_clock {iterm} {
    global yee_register_clocks
    set mterm [$iterm getMTerm]
    set name [[$mterm getMaster] getName]/[$mterm getName]
    if {![info exists yee_register_clocks($name)]} {
        set port [lindex [get_lib_pins -quiet */$name] 0]
        set yee_register_clocks($name) [expr {$port ne "" && [get_property $port is_register_clock]}]
    }
    return $yee_register_clocks($name)
}

set block [ord::get_db_block]
set trunk_nets {}
set leaf 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[yee_is_register_clock $iterm]} {
            set drives_register 1
            break
        }
    }
    if {$drives_register} {
        incr leaf
        continue
    }
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    lappend trunk_nets [$net getName]
}
utl::report "yee_tile: clock rule on [llength $trunk_nets] nets above the leaf level, $leaf leaf nets"
if {![llength $trunk_nets]} {
    utl::error FLW 942 "no clock net above the leaf level"
}

# Trunk spans on M6
# The grid's stack pads on M6 block the two tracks beside each rail for a double-spaced wire, and the router, which
# spaces wires from fixed shapes by the layer's own rule, takes those tracks and then drops the trunk to M5 at each
# pad (runs 024 and 027). So each trunk net's M6 run is cut into pieces, one per strap column that it crosses, and
# each piece gets one track that the trunk may use beside the reserved tracks, and the stacks whose pads lie in the
# piece's reach on that track lose their upper levels. Neighbouring pieces alternate between gcell rows joined on M7.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set plan_start [clock seconds]

# trunk tracks on M6 and M7
# A double-spaced trunk wire keeps its spacing from a reserved track's obstruction as from any other shape, so only a
# track at least a wire half width, double spacing and the obstruction's half width from every reserved centre can
# carry it: on the kit's grid, the middle track of each group of four. The router never used the tracks beside a
# reserved one, and a plan that chose them left standing the pads on or beside the middle tracks, under which the
# trunk dropped to M4 (run 037).
proc yee_trunk_tracks {layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set reserved {}
    set half 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} {
            continue
        }
        if {$horizontal && [$box getDX] >= [$die dx]} {
            lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
            set half [expr {max($half, [$box getDY] / 2)}]
        } elseif {!$horizontal && [$box getDY] >= [$die dy]} {
            lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
            set half [expr {max($half, [$box getDX] / 2)}]
        }
    }
    set reserved [lsort -integer -unique $reserved]
    set clearance [expr {$half + 2 * [$layer getSpacing] + [$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    set legal {}
    foreach t [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]] {
        set index [lsearch -sorted -integer -bisect $reserved $t]
        set nearest Inf
        foreach r [lrange $reserved [expr {max(0, $index)}] [expr {$index + 1}]] {
            set nearest [expr {min($nearest, abs($t - $r))}]
        }
        if {$nearest >= $clearance} {
            lappend legal $t
        }
    }
    utl::report "yee_tile: trunk spans: [llength $legal] [$layer getName] tracks at\
        [format %.3f [expr {double($clearance) / [$block getDbUnitsPerMicron]}]] um or more from [llength $reserved]\
        reserved ones"
    if {![llength $legal]} {
        utl::error FLW 954 "no [$layer getName] track keeps double spacing from the reserved tracks"
    }
    return $legal
}
set tracks [yee_trunk_tracks $m6]
set m7_tracks [yee_trunk_tracks $m7]

# grid stacks by their M6 pad
# A stack is removable when it stands on an M2 rail of its own net and no M7 bridge leads to it: a bridged stack
# carries the rail under an M8 strap as well (power_grid_post.tcl).
set row_height [expr {round(0.270 * $dbu)}]
set rails {}
set whole {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via ne "NULL" && [string match via8_9_* [$via getName]]} {
                    dict set whole "[join [$sbox getViaXY]] $net_name" 1
                }
            } elseif {[[$sbox getTechLayer] getName] eq "M2" && [$sbox getDX] > [$sbox getDY]} {
                dict lappend rails "$net_name [expr {([$sbox yMin] + [$sbox yMax]) / 2}]" [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}
set bridged {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m7 && [$sbox getWireShapeType] eq "STRIPE" && \
                    [$sbox getDX] < 0.05 * $dbu && [$sbox getDY] < 2.5 * $dbu} {
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set half [expr {[$sbox getDX] / 2}]
                foreach y [list [expr {[$sbox yMin] + $half}] [expr {[$sbox yMax] - $half}]] {
                    if {[dict exists $whole "$x $y $net_name"]} {
                        dict set bridged "$x $y" 1
                    }
                }
            }
        }
    }
}
set pads {}
set segments {}
set bucket_width [expr {round(2.0 * $dbu)}]
set pad_buckets {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getTechVia] eq "NULL" || [[$sbox getTechVia] getName] ne "VIA56"} {
                continue
            }
            lassign [$sbox getViaXY] x y
            # the pad stands on the M6 track nearest its rail (power_grid_post.tcl)
            set rail [expr {round(double($y) / $row_height) * $row_height}]
            set segment ""
            if {![dict exists $bridged "$x $y"] && abs($rail - $y) < $row_height / 2 && \
                    [dict exists $rails "$net_name $rail"]} {
                foreach range [dict get $rails "$net_name $rail"] {
                    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
                        set segment "$net_name $rail [lindex $range 0]"
                        dict lappend segments $segment $x
                    }
                }
            }
            set pad [list $x $y $net_name $segment]
            lappend pads $pad
            dict lappend pad_buckets [expr {$x / $bucket_width}] $pad
        }
    }
}
dict for {segment xs} $segments {
    dict set segments $segment [lsort -integer $xs]
}
utl::report "yee_tile: trunk spans: [llength $pads] M6 pads, [dict size $segments] rail segments with removable\
    stacks, [dict size $bridged] bridged stacks kept"

proc yee_pads_near {x0 x1} {
    global bucket_width pad_buckets
    set found {}
    for {set b [expr {$x0 / $bucket_width - 1}]} {$b <= $x1 / $bucket_width + 1} {incr b} {
        if {[dict exists $pad_buckets $b]} {
            foreach pad [dict get $pad_buckets $b] {
                if {[lindex $pad 0] >= $x0 && [lindex $pad 0] <= $x1} {
                    lappend found $pad
                }
            }
        }
    }
    return $found
}

# stack columns on M7, by the stacks' V6 vias
set column_ys {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match via6_7_* [[$sbox getBlockVia] getName]]} {
                lassign [$sbox getViaXY] x y
                dict lappend column_ys $x $y
            }
        }
    }
}
set column_xs [lsort -integer [dict keys $column_ys]]
set column_half [expr {round(0.100 * $dbu)}]

# spans: each trunk net's M6 guides, merged along a gcell row
set gcell_grid [$block getGCellGrid]
set yee_gcell_pattern_y [$gcell_grid getGridPatternY 0]
set gcell [lindex $yee_gcell_pattern_y 2]
set spans {}
foreach name $trunk_nets {
    set boxes {}
    foreach guide [[$block findNet $name] getGuides] {
        if {[$guide getLayer] eq $m6 && [$guide getViaLayer] eq $m6} {
            set box [$guide getBox]
            lappend boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
        }
    }
    set current ""
    foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
        lassign $box y0 x0 x1 y1
        if {$current ne "" && [lindex $current 1] == $y0 && $x0 <= [lindex $current 3]} {
            lset current 3 [expr {max($x1, [lindex $current 3])}]
            continue
        }
        if {$current ne ""} {
            lappend spans $current
        }
        set current [list $name $y0 $x0 $x1 $y1]
    }
    if {$current ne ""} {
        lappend spans $current
    }
}

# Spacing of a double-spaced 32 nm trunk wire from a pad (46 nm wide, 54 nm with its patch, 32 nm tall): the tracks
# within 96 nm of the pad's centre across, over 91 nm of it along.
set across [expr {round(0.096 * $dbu)}]
set along [expr {round(0.091 * $dbu)}]

set removed {}
set placed {}
set refusals {}

proc yee_rail_of {t} {
    global row_height
    return [expr {round(double($t) / $row_height) * $row_height}]
}

# A piece may take track t when no pad it conflicts with is fixed (with the rail rows, no pad that conflicts with any
# of the three tracks of t's gcell row), and removing its removable pads leaves every rail segment with
# YEE_TRUNK_STACKS_KEPT stacks or more and no two neighbours removed. Returns the pads to remove, or "fixed" and the
# reason.
proc yee_piece_cost {x0 x1 t} {
    global removed segments placed across along dbu
    set rows $::env(YEE_TRUNK_ROWS)
    set remove {}
    set centre [expr {$rows ? [yee_rail_of $t] : $t}]
    set reach [expr {$rows ? $across + round(0.068 * $dbu) : $across}]
    foreach pad [yee_pads_near [expr {$x0 - $along}] [expr {$x1 + $along}]] {
        lassign $pad x y net_name segment
        if {abs($y - $centre) >= $reach || [dict exists $removed "$x $y"]} {
            continue
        }
        if {$segment eq ""} {
            return "fixed pad"
        }
        lappend remove $pad
    }
    set trial $removed
    foreach pad $remove {
        lassign $pad x y net_name segment
        set xs [dict get $segments $segment]
        set index [lsearch -exact -integer $xs $x]
        foreach neighbour [list [lindex $xs $index-1] [lindex $xs $index+1]] {
            if {$neighbour ne "" && [dict exists $trial "$neighbour $y"]} {
                return "fixed neighbour"
            }
        }
        dict set trial "$x $y" $segment
    }
    foreach pad $remove {
        set segment [lindex $pad 3]
        set left 0
        foreach x [dict get $segments $segment] {
            if {![dict exists $trial "$x [lindex $pad 1]"]} {
                incr left
            }
        }
        if {$left < $::env(YEE_TRUNK_STACKS_KEPT)} {
            return "fixed segment"
        }
    }
    foreach other $placed {
        lassign $other ox0 ox1 ot
        if {$ox0 < $x1 && $ox1 > $x0 && ($rows ? [yee_rail_of $ot] == [yee_rail_of $t] : abs($ot - $t) < $across)} {
            return "fixed trunk"
        }
    }
    return $remove
}

# best free track of a band for a piece: fewest removals, then the track on or nearest a rail
proc yee_piece_track {x0 x1 y0 y1} {
    global tracks row_height refusals
    set best ""
    foreach t $tracks {
        if {$t < $y0 || $t >= $y1} {
            continue
        }
        set remove [yee_piece_cost $x0 $x1 $t]
        if {[lindex $remove 0] eq "fixed"} {
            dict incr refusals [lindex $remove 1]
            continue
        }
        set offset [expr {min($t % $row_height, $row_height - $t % $row_height)}]
        set score [expr {1000 * [llength $remove] + $offset}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $t $remove]
        }
    }
    return $best
}

# M7 joins
# Neighbouring pieces in different gcell rows meet on M7 in the gcell where they overlap. The join is counted as
# blocked unless that gcell holds a legal M7 track clear of the stack columns' keep-outs, with double spacing, over
# the rows that it crosses.
set join_reach [expr {$column_half + 2 * [$m7 getSpacing] + [$m7 getWidth] / 2}]
proc yee_join_clear {x0 y0 y1} {
    global gcell m7_tracks column_xs column_ys join_reach
    set first [lsearch -sorted -integer -bisect $m7_tracks $x0]
    foreach t [lrange $m7_tracks [expr {max(0, $first)}] end] {
        if {$t < $x0} {
            continue
        }
        if {$t >= $x0 + $gcell} {
            break
        }
        set clear 1
        set index [lsearch -sorted -integer -bisect $column_xs [expr {$t - $join_reach}]]
        foreach x [lrange $column_xs [expr {max(0, $index)}] end] {
            if {$x >= $t + $join_reach} {
                break
            }
            if {abs($x - $t) >= $join_reach} {
                continue
            }
            foreach y [dict get $column_ys $x] {
                if {$y > $y0 - $join_reach && $y < $y1 + $join_reach} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            return 1
        }
    }
    return 0
}

# pieces of a span: one per crossing of a column of pads (a VDD and a VSS strap 0.256 um apart, or the 1.024 um
# lattice over a register file), cut at the gcell midway between crossings
proc yee_span_pieces {x0 y0 x1 y1} {
    global gcell across
    set xs {}
    foreach pad [yee_pads_near $x0 $x1] {
        lassign $pad x y net_name segment
        if {$y > $y0 - $gcell - $across && $y < $y1 + $gcell + $across} {
            lappend xs $x
        }
    }
    set crossing {}
    foreach x [lsort -integer -unique $xs] {
        if {![llength $crossing] || $x - [lindex $crossing end 1] > 2 * $gcell} {
            lappend crossing [list $x $x]
        } else {
            lset crossing end 1 $x
        }
    }
    set pieces {}
    set start $x0
    for {set i 1} {$i < [llength $crossing]} {incr i} {
        set cut [expr {([lindex $crossing $i-1 1] + [lindex $crossing $i 0]) / 2 / $gcell * $gcell}]
        lappend pieces [list $start [expr {$cut + $gcell}]]
        set start $cut
    }
    lappend pieces [list $start $x1]
    return $pieces
}

# plan, longest spans first
# Each span is tried with its odd pieces above and below its own row, and keeps the side that leaves fewer pieces
# without a track, then removes fewer stacks. A piece off its preferred row costs as much as 1.5 stacks, and 3 stacks
# two rows from its span's row. The rows two away serve the top nets of the tree, which run side by side at y = 69
# to 70 um: with two legal tracks a row, 12 of their pieces found no track within one row.
set die [$block getDieArea]
set plan {}
set unresolved 0
set jogs 0
set blocked_joins 0
foreach span [lsort -decreasing -integer -command {apply {{a b} {
        expr {([lindex $a 3] - [lindex $a 2]) - ([lindex $b 3] - [lindex $b 2])}}}} $spans] {
    lassign $span name y0 x0 x1 y1
    set pieces [yee_span_pieces $x0 $y0 $x1 $y1]
    set choice ""
    foreach side [expr {[llength $pieces] > 1 ? {1 -1} : {1}}] {
        set saved_removed $removed
        set saved_placed $placed
        set result {}
        set misses 0
        set previous ""
        foreach piece $pieces {
            lassign $piece px0 px1
            set preferred [expr {[llength $result] % 2 ? $y0 + $side * $gcell : $y0}]
            set best ""
            foreach band [list $preferred $y0 [expr {$y0 + $gcell}] [expr {$y0 - $gcell}] [expr {$y0 + 2 * $gcell}] \
                    [expr {$y0 - 2 * $gcell}]] {
                if {$band == $previous || $band < [$die yMin] || $band + $gcell > [$die yMax]} {
                    continue
                }
                set candidate [yee_piece_track $px0 $px1 $band [expr {$band + $gcell}]]
                if {$candidate eq ""} {
                    continue
                }
                if {$band != $preferred} {
                    lset candidate 0 [expr {[lindex $candidate 0] + 1500 * max(1, abs($band - $y0) / $gcell)}]
                }
                if {$best eq "" || [lindex $candidate 0] < [lindex $best 0]} {
                    set best [list {*}$candidate $band]
                }
            }
            if {$best eq ""} {
                incr misses
                set band [expr {$preferred == $previous ? $y0 : $preferred}]
                lappend result [list $px0 $px1 $band [expr {$band + $gcell}] ""]
                set previous $band
                continue
            }
            lassign $best score t remove band
            foreach pad $remove {
                dict set removed "[lindex $pad 0] [lindex $pad 1]" [lindex $pad 3]
            }
            lappend placed [list $px0 $px1 $t]
            lappend result [list $px0 $px1 $band [expr {$band + $gcell}] $t]
            set previous $band
        }
        set total [expr {$misses * 10000 + [dict size $removed]}]
        if {$choice eq "" || $total < [lindex $choice 0]} {
            set choice [list $total $side $result $removed $placed $misses]
        }
        set removed $saved_removed
        set placed $saved_placed
    }
    lassign $choice - side result removed placed misses
    incr unresolved $misses
    for {set i 1} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] px0 - band0 band1
        set before [lindex $result $i-1 2]
        if {$band0 != $before} {
            incr jogs
            if {![yee_join_clear $px0 [expr {min($band0, $before)}] [expr {max($band1, $before + $gcell)}]]} {
                incr blocked_joins
            }
        }
    }
    lappend plan [list $name $y0 $x0 $x1 $y1 $side $result]
}
utl::report "yee_tile: trunk spans: [llength $spans] spans, $jogs jogs ($blocked_joins without a clear M7 track),\
    [dict size $removed] stacks to remove, $unresolved pieces without a clear track"
utl::report "yee_tile: trunk spans: track choices refused for a $refusals"
set listing [open $::env(REPORTS_DIR)/5_2_route_trunk_plan.txt w]
foreach item $plan {
    puts $listing $item
}
close $listing

# guides: pieces off the span's own gcell row, joined to it by M7
# Where a piece leaves the span's row, the net's other guides in that row (pin stacks, M7 branches) keep a one-gcell
# M6 guide and get an M7 guide across to the piece.
proc yee_guide {net layer via_layer x0 y0 x1 y1} {
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via_layer $box 0
}
foreach item $plan {
    lassign $item name y0 x0 x1 y1 side result
    if {!$::env(YEE_TRUNK_ROWS) && [lsearch -exact -integer -index 2 -not $result $y0] < 0} {
        continue
    }
    set net [$block findNet $name]
    set attached {}
    set replaced {}
    foreach other [$net getGuides] {
        set box [$other getBox]
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] >= $x0 && [$box xMax] <= $x1 && \
                !([$other getLayer] eq $m6 && [$other getViaLayer] eq $m6)} {
            for {set gx [$box xMin]} {$gx < [$box xMax]} {incr gx $gcell} {
                dict set attached $gx 1
            }
        }
        if {[$other getLayer] eq $m6 && [$other getViaLayer] eq $m6 && [$box yMin] == $y0 && \
                [$box xMin] >= $x0 && [$box xMax] <= $x1} {
            lappend replaced $other
        }
    }
    foreach other $replaced {
        odb::dbGuide_destroy $other
    }
    set previous ""
    foreach piece $result {
        lassign $piece px0 px1 band0 band1 t
        if {$::env(YEE_TRUNK_ROWS) && $t ne ""} {
            set rail [yee_rail_of $t]
            yee_guide $net $m6 $m6 $px0 [expr {$rail - $row_height / 2 + 1}] $px1 [expr {$rail + $row_height / 2 - 1}]
        } else {
            yee_guide $net $m6 $m6 $px0 $band0 $px1 $band1
        }
        if {$previous ne "" && $previous != $band0} {
            yee_guide $net $m6 $m7 $px0 $previous [expr {$px0 + $gcell}] [expr {$previous + $gcell}]
            yee_guide $net $m6 $m7 $px0 $band0 [expr {$px0 + $gcell}] $band1
            yee_guide $net $m7 $m7 $px0 [expr {min($previous, $band0)}] [expr {$px0 + $gcell}] \
                [expr {max($previous, $band0) + $gcell}]
        }
        set previous $band0
        if {$band0 != $y0} {
            foreach gx [dict keys $attached] {
                if {$gx >= $px0 && $gx < $px1} {
                    yee_guide $net $m6 $m6 $gx $y0 [expr {$gx + $gcell}] $y1
                    yee_guide $net $m6 $m7 $gx $y0 [expr {$gx + $gcell}] $y1
                    yee_guide $net $m6 $m7 $gx $band0 [expr {$gx + $gcell}] $band1
                    yee_guide $net $m7 $m7 $gx [expr {min($y0, $band0)}] [expr {$gx + $gcell}] \
                        [expr {max($y0, $band0) + $gcell}]
                }
            }
        }
    }
}

# gcells one row tall, centred on the rails
# With the gcell rows 0.57 um tall, a guide cannot name a track: the router's track assignment picks any track of
# the row, by the layer's own spacing and not the net's rule, and the rest of the router follows it between its
# work regions. With rows 0.27 um tall centred on the rails, a row holds about the four M6 tracks nearest one rail,
# among them the one that its pads block, which the plan cleared. The rows hold for every net until detailed routing
# ends (detail_route_post.tcl puts the global router's rows back).
if {$::env(YEE_TRUNK_ROWS)} {
    set pattern_x [$gcell_grid getGridPatternX 0]
    $gcell_grid resetGrid
    $gcell_grid addGridPatternX {*}$pattern_x
    $gcell_grid addGridPatternY [expr {$row_height / 2}] [expr {([$die yMax] - $row_height / 2) / $row_height}] \
        $row_height
    utl::report "yee_tile: trunk spans: gcell rows [$gcell_grid getGridPatternY 0]"
}

# keep-outs until detailed routing ends (detail_route_post.tcl)
set yee_trunk_keepouts {}

# M6 keep-outs on the pads left in each piece's reach
if {$::env(YEE_TRUNK_KEEPOUTS)} {
    set placed_buckets {}
    foreach item $placed {
        lassign $item px0 px1 t
        for {set b [expr {$px0 / $bucket_width}]} {$b <= $px1 / $bucket_width} {incr b} {
            dict lappend placed_buckets $b $item
        }
    }
    set keepout_half [expr {round(0.027 * $dbu)}]
    set keepout_reach [expr {round(0.084 * $dbu)}]
    set covered {}
    foreach item $plan {
        foreach piece [lindex $item 6] {
            lassign $piece px0 px1 band0 band1 t
            if {$t eq ""} {
                continue
            }
            foreach pad [yee_pads_near [expr {$px0 - $along}] [expr {$px1 + $along}]] {
                lassign $pad x y
                if {[dict exists $removed "$x $y"] || [dict exists $covered "$x $y"]} {
                    continue
                }
                if {$y + $across <= $band0 || $y - $across >= $band1} {
                    continue
                }
                set clash 0
                set b [expr {$x / $bucket_width}]
                if {[dict exists $placed_buckets $b]} {
                    foreach other [dict get $placed_buckets $b] {
                        lassign $other ox0 ox1 ot
                        if {$x + $along > $ox0 && $x - $along < $ox1 && abs($ot - $y) < $across} {
                            set clash 1
                        }
                    }
                }
                if {$clash} {
                    continue
                }
                dict set covered "$x $y" 1
                lappend yee_trunk_keepouts [odb::dbObstruction_create $block $m6 [expr {$x - $keepout_half}] \
                    [expr {$y - $keepout_reach}] [expr {$x + $keepout_half}] [expr {$y + $keepout_reach}]]
            }
        }
    }
    utl::report "yee_tile: trunk spans: [llength $yee_trunk_keepouts] M6 keep-outs"
}

# M7 keep-outs along the stack columns
# A double-spaced trunk wire on M7 must keep 107 nm from the centre of a column of stacks, whose M7 pads are 54 nm
# wide, so every free track between the two reserved tracks round a strap pair is too close. The detailed router
# spaces the trunk from them by the layer's own rule and then leaves M7 at the pads. Within the trunk's M7 guides, an
# M7 obstruction 0.2 um wide on each column keeps the trunk's vertical edges 0.15 um or more off it.
if {$::env(YEE_TRUNK_COLUMNS)} {
    set column_reach [expr {round(0.600 * $dbu)}]

    # Side steps: an M7 guide that the keep-outs leave with less than 0.25 um free gets the neighbouring gcell column
    # as well, on the side with more room, and M6 guides at both ends to reach it. A guide over a column pair of the
    # register files' lattice otherwise keeps one M7 track at most, beside a reserved one, and the router drops to M5
    # there (run 029).
    proc yee_free_width {x0 x1} {
        global column_xs column_half
        set covered 0
        set last $x0
        set first [lsearch -sorted -integer -bisect $column_xs [expr {$x0 - $column_half}]]
        foreach x [lrange $column_xs [expr {max(0, $first)}] end] {
            if {$x - $column_half >= $x1} {
                break
            }
            set low [expr {max($last, $x - $column_half)}]
            set high [expr {min($x1, $x + $column_half)}]
            if {$high > $low} {
                incr covered [expr {$high - $low}]
                set last $high
            }
        }
        return [expr {$x1 - $x0 - $covered}]
    }
    set least_free [expr {round(0.250 * $dbu)}]
    if {$::env(YEE_TRUNK_SIDESTEP)} {
        set sidesteps 0
        foreach name $trunk_nets {
            set net [$block findNet $name]
            set boxes {}
            foreach guide [$net getGuides] {
                if {[$guide getLayer] eq $m7 && [$guide getViaLayer] eq $m7} {
                    set box [$guide getBox]
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[yee_free_width $x0 $x1] >= $least_free} {
                    continue
                }
                set width [expr {$x1 - $x0}]
                set best ""
                foreach shift [list [expr {-$width}] $width] {
                    set free [yee_free_width [expr {$x0 + $shift}] [expr {$x1 + $shift}]]
                    if {$x0 + $shift >= [$die xMin] && $x1 + $shift <= [$die xMax] && $free >= $least_free && \
                            ($best eq "" || $free > [lindex $best 1])} {
                        set best [list $shift $free]
                    }
                }
                if {$best eq ""} {
                    continue
                }
                set shift [lindex $best 0]
                set nx0 [expr {$x0 + $shift}]
                set nx1 [expr {$x1 + $shift}]
                yee_guide $net $m7 $m7 $nx0 $y0 $nx1 $y1
                foreach end [list $y0 [expr {$y1 - $gcell}]] {
                    yee_guide $net $m6 $m7 $nx0 $end $nx1 [expr {$end + $gcell}]
                    yee_guide $net $m6 $m6 [expr {min($x0, $nx0)}] $end [expr {max($x1, $nx1)}] [expr {$end + $gcell}]
                }
                incr sidesteps
            }
        }
        utl::report "yee_tile: trunk spans: $sidesteps M7 guides given a neighbouring column"
    }

    set column_boxes {}
    foreach name $trunk_nets {
        foreach guide [[$block findNet $name] getGuides] {
            if {[$guide getLayer] ne $m7} {
                continue
            }
            set box [$guide getBox]
            set first [lsearch -sorted -integer -bisect $column_xs [expr {[$box xMin] - $column_half}]]
            foreach x [lrange $column_xs [expr {max(0, $first)}] end] {
                if {$x - $column_half > [$box xMax]} {
                    break
                }
                if {$x + $column_half < [$box xMin]} {
                    continue
                }
                foreach y [dict get $column_ys $x] {
                    if {$y > [$box yMin] - $column_reach && $y < [$box yMax] + $column_reach} {
                        dict set column_boxes "$x [$box yMin] [$box yMax]" 1
                        break
                    }
                }
            }
        }
    }
    foreach key [dict keys $column_boxes] {
        lassign $key x y0 y1
        lappend yee_trunk_keepouts [odb::dbObstruction_create $block $m7 [expr {$x - $column_half}] $y0 \
            [expr {$x + $column_half}] $y1]
    }
    utl::report "yee_tile: trunk spans: [dict size $column_boxes] M7 keep-outs on [llength $column_xs] stack columns"
}

# stacks out of the cleared rails
# A stack goes from its V5 via (the M6 pad) up, with its small patches on M6 to M8. The rail, its V1 vias and the
# stack's lower levels (V2 to V4, patches on M3 to M5) stay, and an M5 wire along the stack's column joins its M5
# patch to the nearest kept stack of its net in that column, 0.54 or 1.08 um away, so that the rail is still fed
# where its stack was. Removed down to the rail, as before, a stack at the end of a rail segment between two
# memories left that end up to 17 um from the segment's other stack: run 033's sign-off found its worst static drop
# (5.71% of VSS) at such an end, and every segment whose drop exceeded 2.2% had lost a stack that way. The column is
# an M5 track that the net's own stack patches already cut every 0.54 um.
set window [expr {round(0.1 * $dbu)}]
set largest [expr {round(1.0 * $dbu)}]
set stack_buckets {}
set listing [open $::env(REPORTS_DIR)/5_2_route_trunk_stacks.txt w]
dict for {key segment} $removed {
    lassign $key x y
    set net_name [lindex $segment 0]
    dict lappend stack_buckets "[expr {$x / $window}] [expr {$y / $window}]" [list $x $y $net_name]
    puts $listing "$x $y $net_name"
}
close $listing
set shapes_removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set via_name [string tolower [$via getName]]
                if {[regexp {^via([1-4])_?[2-5]} $via_name]} {
                    continue
                }
                lassign [$sbox getViaXY] cx cy
            } else {
                if {[[$sbox getTechLayer] getName] ni {M6 M7 M8}} {
                    continue
                }
                if {[$sbox getDX] > $largest || [$sbox getDY] > $largest} {
                    continue
                }
                set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
            set hit 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key "[expr {$cx / $window + $dx}] [expr {$cy / $window + $dy}]"
                    if {![dict exists $stack_buckets $key]} {
                        continue
                    }
                    foreach stack [dict get $stack_buckets $key] {
                        lassign $stack x y stack_net
                        if {abs($x - $cx) <= $window && abs($y - $cy) <= $window && $stack_net eq $net_name} {
                            set hit 1
                        }
                    }
                }
            }
            if {$hit} {
                odb::dbSBox_destroy $sbox
                incr shapes_removed
            }
        }
    }
}
utl::report "yee_tile: trunk spans: [dict size $removed] stacks cut down to M5, $shapes_removed special shapes,\
    plan in [expr {[clock seconds] - $plan_start}] s"

# M5 bridges from each cut stack to the nearest kept stack of its net in its column, with no pad of the other net
# between them
set m5 [$tech findLayer M5]
set m5_half [expr {[$m5 getWidth] / 2}]
set column_pads {}
foreach pad $pads {
    lassign $pad x y net_name
    dict lappend column_pads $x [list $y $net_name]
}
set bridge_reach [expr {round(2.2 * $dbu)}]
set bridges 0
set unbridged 0
set longest 0
dict for {key segment} $removed {
    lassign $key x y
    set net_name [lindex $segment 0]
    set best ""
    foreach entry [dict get $column_pads $x] {
        lassign $entry py pnet
        if {$pnet ne $net_name || [dict exists $removed "$x $py"] || $py == $y || abs($py - $y) > $bridge_reach} {
            continue
        }
        set clear 1
        foreach other [dict get $column_pads $x] {
            lassign $other oy onet
            if {$onet ne $net_name && $oy >= min($y, $py) && $oy <= max($y, $py)} {
                set clear 0
            }
        }
        if {$clear && ($best eq "" || abs($py - $y) < abs($best - $y))} {
            set best $py
        }
    }
    if {$best eq ""} {
        incr unbridged
        continue
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $m5 [expr {$x - $m5_half}] [expr {min($y, $best) - $m5_half}] \
        [expr {$x + $m5_half}] [expr {max($y, $best) + $m5_half}] STRIPE
    incr bridges
    set longest [expr {max($longest, abs($best - $y))}]
}
utl::report "yee_tile: trunk spans: $bridges cut stacks bridged on M5 (longest\
    [format %.2f [expr {double($longest) / $dbu}]] um), $unbridged without a kept stack of their net within 2.2 um"

# both supplies still in one piece, with no unconnected shape
foreach net_name {VDD VSS} {
    set grid_messages ""
    if {[catch {tee -quiet -variable grid_messages [list check_power_grid -net $net_name]} message]} {
        utl::error FLW 946 "$net_name grid not connected after the trunk spans: $message"
    }
    foreach line [split $grid_messages "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            utl::error FLW 946 "$net_name grid after the trunk spans: $line"
        }
    }
}
utl::report "yee_tile: trunk spans: VDD and VSS grids connected"
