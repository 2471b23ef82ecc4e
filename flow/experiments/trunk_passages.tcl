# Run 024: after global routing, clear M6 tracks at double spacing in each M6 guide box of the trunk nets by
# removing grid stacks. A 32 nm trunk wire keeps 64 nm from a 32 nm pad only 96 nm or more from the pad's centre.
# PASSAGES 1: the free track of each box that conflicts with the fewest pads, and those pads' stacks go.
# PASSAGES 2: every stack whose pad conflicts with any free track in the box goes.
# PASSAGES 3: as 2, but along each rail segment (a stretch of M2 rail between macros or the core's edges) no two
# neighbouring stacks go and at least two stay.
# A stack goes above M2: its vias from V2 up and its small patches on M3 to M8; the rail stays.
# Uses the caller's block, tech, dbu and trunk_nets.
set m6 [$tech findLayer M6]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set reserved [lsort -integer -unique $reserved]
set tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
    if {[lsearch -exact -integer $reserved $y] < 0} { lappend tracks $y }
}
set tracks [lsort -integer -unique $tracks]

# stacks: VIA56 pads by (x y) -> net
set pads {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getTechVia] ne "NULL" && [[$sbox getTechVia] getName] eq "VIA56"} {
                lassign [$sbox getViaXY] x y
                lappend pads [list $x $y $net_name]
            }
        }
    }
}
puts "trunk_passages: [llength $pads] VIA56 pads"
set keep [expr {round(0.096 * $dbu)}]
set kill {}
set boxes 0
foreach name $trunk_nets {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $m6} { continue }
        set b [$guide getBox]
        set x0 [$b xMin]; set x1 [$b xMax]; set y0 [$b yMin]; set y1 [$b yMax]
        incr boxes
        set near {}
        foreach p $pads {
            lassign $p px py
            if {$px >= $x0 && $px <= $x1 && $py > $y0 - $keep && $py < $y1 + $keep} { lappend near $p }
        }
        set best ""; set best_n 1e9
        foreach t $tracks {
            if {$t < $y0 || $t > $y1} { continue }
            set c {}
            foreach p $near {
                if {abs([lindex $p 1] - $t) < $keep} { lappend c $p }
            }
            if {[llength $c] < $best_n} { set best_n [llength $c]; set best $c }
        }
        if {$::env(PASSAGES) >= 2} {
            set best {}
            foreach p $near {
                foreach t $tracks {
                    if {$t >= $y0 && $t <= $y1 && abs([lindex $p 1] - $t) < $keep} {
                        lappend best $p
                        break
                    }
                }
            }
        }
        foreach p $best { dict set kill "[lindex $p 0] [lindex $p 1]" [lindex $p 2] }
    }
}
puts "trunk_passages: $boxes M6 trunk guide boxes, [dict size $kill] stacks in conflict"
if {$::env(PASSAGES) == 3} {
    # the stacks at either end of an M7 bridge (power_grid_post.tcl) stay: a rail under an M8 strap reaches M9
    # only through them
    set m7 [$tech findLayer M7]
    set protected 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $m7 && [$sbox getDX] < 0.05 * $dbu && \
                        [$sbox getDY] > 0.3 * $dbu && [$sbox getDY] < 2.5 * $dbu} {
                    set bx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                    foreach key [dict keys $kill] {
                        lassign $key kx ky
                        if {$kx == $bx && $ky >= [$sbox yMin] - 0.05 * $dbu && $ky <= [$sbox yMax] + 0.05 * $dbu} {
                            dict unset kill $key
                            incr protected
                        }
                    }
                }
            }
        }
    }
    puts "trunk_passages: $protected conflicting stacks kept at M7 bridges"
    # rail segments on M2 by net and centre line
    set m2 [$tech findLayer M2]
    set rails {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $m2 && [$sbox getDX] > [$sbox getDY]} {
                    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                    dict lappend rails "$net_name $y" [list [$sbox xMin] [$sbox xMax]]
                }
            }
        }
    }
    # the stacks of each segment in x order
    set segments {}
    foreach p $pads {
        lassign $p px py net_name
        if {![dict exists $rails "$net_name $py"]} { continue }
        foreach range [dict get $rails "$net_name $py"] {
            lassign $range rx0 rx1
            if {$px >= $rx0 && $px <= $rx1} {
                dict lappend segments "$net_name $py $rx0" $px
                break
            }
        }
    }
    set kept 0
    set filtered {}
    dict for {segment xs} $segments {
        lassign $segment net_name py
        set xs [lsort -integer $xs]
        set left [llength $xs]
        set previous_gone 0
        foreach px $xs {
            set key "$px $py"
            if {[dict exists $kill $key] && !$previous_gone && $left > 2} {
                dict set filtered $key $net_name
                incr left -1
                set previous_gone 1
            } else {
                if {[dict exists $kill $key]} { incr kept }
                set previous_gone 0
            }
        }
    }
    set kill $filtered
    puts "trunk_passages: $kept conflicting stacks kept on their rail segments"
}
puts "trunk_passages: [dict size $kill] stacks to remove"
# remove every special shape of the stack near that point above M2: vias from V2 up, small metal patches M3..M8
set win [expr {round(0.1 * $dbu)}]
set big [expr {round(1.0 * $dbu)}]
set buckets {}
dict for {key n} $kill {
    lassign $key kx ky
    dict lappend buckets "[expr {$kx / $win}] [expr {$ky / $win}]" [list $kx $ky $n]
}
set gone 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set v [$sbox getTechVia]
                if {$v eq "NULL"} { set v [$sbox getBlockVia] }
                set vn [string tolower [$v getName]]
                if {[string match *1_2* $vn] || [string match via12* $vn]} { continue }
                lassign [$sbox getViaXY] cx cy
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer ni {M3 M4 M5 M6 M7 M8}} { continue }
                if {[$sbox getDX] > $big || [$sbox getDY] > $big} { continue }
                set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
            set hit 0
            set bx [expr {$cx / $win}]; set by [expr {$cy / $win}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set k "[expr {$bx + $dx}] [expr {$by + $dy}]"
                    if {![dict exists $buckets $k]} { continue }
                    foreach e [dict get $buckets $k] {
                        lassign $e kx ky n
                        if {abs($kx - $cx) <= $win && abs($ky - $cy) <= $win && $n eq $net_name} { set hit 1 }
                    }
                }
            }
            if {$hit} {
                odb::dbSBox_destroy $sbox
                incr gone
            }
        }
    }
}
puts "trunk_passages: $gone special shapes removed"
