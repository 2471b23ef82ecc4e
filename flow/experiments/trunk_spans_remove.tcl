# Remove grid stacks above M2 at the points in spans_removed, a list of {x y net}, on the caller's block
# A stack goes from its V2 via up, with its small patches on M3 to M8. The rail and its V1 vias stay.
set window [expr {round(0.1 * $dbu)}]
set largest [expr {round(1.0 * $dbu)}]
set buckets {}
foreach stack $spans_removed {
    lassign $stack x y net_name
    dict lappend buckets "[expr {$x / $window}] [expr {$y / $window}]" $stack
}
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
                if {[string match *1_2* $via_name] || [string match via12* $via_name]} {
                    continue
                }
                lassign [$sbox getViaXY] cx cy
            } else {
                if {[[$sbox getTechLayer] getName] ni {M3 M4 M5 M6 M7 M8}} {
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
                    if {![dict exists $buckets $key]} {
                        continue
                    }
                    foreach stack [dict get $buckets $key] {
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
puts "trunk_spans: [llength $spans_removed] stacks removed, $shapes_removed special shapes"
