# Run 024: after global routing, clear M6 tracks at double spacing in each M6 guide box of the trunk nets by
# removing grid stacks. A 32 nm trunk wire keeps 64 nm from a 32 nm pad only 96 nm or more from the pad's centre.
# PASSAGES 1: the free track of each box that conflicts with the fewest pads, and those pads' stacks go.
# PASSAGES 2: every stack whose pad conflicts with any free track in the box goes.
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
        if {$::env(PASSAGES) == 2} {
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
puts "trunk_passages: $boxes M6 trunk guide boxes, [dict size $kill] stacks to remove"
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
