# A second stack of each net on the rail segments between two register files, on the caller's block
# Such a segment is about 13 um long and crosses one strap pair, so it holds one stack of each net, which the span
# plan may not remove. The second stack is a copy of the first, moved along the rail by a whole number of the
# register files' 1.024 um strap lattice, under a short M9 strap that reaches down to the M8 mesh strap of its net.
set lattice [expr {round(1.024 * $dbu)}]
set end_margin [expr {round(0.5 * $dbu)}]
set file_reach [expr {round(1.5 * $dbu)}]
set longest_gap [expr {round(20.0 * $dbu)}]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend files [$inst getBBox]
    }
}
proc beside_file {x edge} {
    foreach box $::files {
        set side [expr {$edge eq "left" ? [$box xMax] : [$box xMin]}]
        if {abs($x - $side) <= $::file_reach} {
            return 1
        }
    }
    return 0
}

# gaps: rail segments whose two ends face a register file
set gaps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m2 || [$sbox getDX] <= [$sbox getDY] || \
                    [$sbox getDX] > $longest_gap} {
                continue
            }
            if {[beside_file [$sbox xMin] left] && [beside_file [$sbox xMax] right]} {
                dict lappend gaps "[$sbox xMin] [$sbox xMax]" \
                    [list $net_name [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
    }
}

# stack shapes by net and centre, whole stacks by their single-cut V8
set stack_shapes {}
set whole {}
set mesh_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                set name [$via getName]
                if {[string match via1_2* $name]} {
                    continue
                }
                if {[string match via8_9_* $name]} {
                    set params [$via getViaParams]
                    if {[$params getNumCutRows] * [$params getNumCutCols] == 1} {
                        dict set whole "$net_name $x $y" 1
                    } else {
                        dict set mesh_vias "$net_name $y" $via
                    }
                }
                dict lappend stack_shapes "$net_name $x" [list via $swire $via $x $y [$sbox getWireShapeType]]
            } elseif {[[$sbox getTechLayer] getName] in {M3 M4 M5 M6 M7 M8} && [$sbox getDX] < $dbu && \
                    [$sbox getDY] < $dbu} {
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                dict lappend stack_shapes "$net_name $x" [list box $swire [$sbox getTechLayer] [$sbox xMin] \
                    [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
            }
        }
    }
}
set mesh_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m8 && [$sbox getWireShapeType] eq "STRIPE"} {
                dict lappend mesh_straps $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

# one new column per net and gap, as far from the old one as the segment allows
set second_stacks 0
set second_straps 0
dict for {range rails} $gaps {
    lassign $range x0 x1
    foreach net_name {VDD VSS} {
        set column ""
        foreach rail $rails {
            lassign $rail rail_net y
            if {$rail_net ne $net_name} {
                continue
            }
            foreach key [dict keys $whole "$net_name *"] {
                lassign $key - x stack_y
                if {$stack_y == $y && $x >= $x0 && $x <= $x1} {
                    set column $x
                }
            }
        }
        if {$column eq ""} {
            continue
        }
        set best ""
        foreach step {6 -6 5 -5 4 -4 3 -3} {
            set x [expr {$column + $step * $lattice}]
            if {$x >= $x0 + $end_margin && $x <= $x1 - $end_margin} {
                set best $x
                break
            }
        }
        if {$best eq ""} {
            continue
        }
        set shift [expr {$best - $column}]

        # copies of each whole stack of the column on a rail of this segment that has no other stack
        set low ""
        set high ""
        foreach rail $rails {
            lassign $rail rail_net y
            if {$rail_net ne $net_name || ![dict exists $whole "$net_name $column $y"]} {
                continue
            }
            set others 0
            foreach key [dict keys $whole "$net_name *"] {
                lassign $key - x stack_y
                if {$stack_y == $y && $x >= $x0 && $x <= $x1 && $x != $column} {
                    incr others
                }
            }
            if {$others} {
                continue
            }
            foreach shape [dict get $stack_shapes "$net_name $column"] {
                if {[lindex $shape 0] eq "via"} {
                    lassign $shape - swire via x vy type
                    if {abs($vy - $y) <= 0.1 * $dbu} {
                        odb::dbSBox_create $swire $via [expr {$x + $shift}] $vy $type
                    }
                } else {
                    lassign $shape - swire layer bx0 by0 bx1 by1 type
                    if {abs(($by0 + $by1) / 2 - $y) <= 0.1 * $dbu} {
                        odb::dbSBox_create $swire $layer [expr {$bx0 + $shift}] $by0 [expr {$bx1 + $shift}] $by1 $type
                    }
                }
            }
            set low [expr {$low eq "" ? $y : min($low, $y)}]
            set high [expr {$high eq "" ? $y : max($high, $y)}]
            incr second_stacks
        }
        if {$low eq ""} {
            continue
        }

        # short M9 strap down or up to the nearest M8 strap of the net
        set nearest ""
        foreach strap [dict get $mesh_straps $net_name] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 > $best || $sx1 < $best} {
                continue
            }
            set centre [expr {($sy0 + $sy1) / 2}]
            set distance [expr {$centre < $low ? $low - $centre : ($centre > $high ? $centre - $high : 0)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $centre $sy0 $sy1]
            }
        }
        if {$nearest eq "" || ![dict exists $mesh_vias "$net_name [lindex $nearest 1]"]} {
            utl::warn FLW 960 "no $net_name mesh strap for the second column at [expr {$best / double($dbu)}]"
            continue
        }
        lassign $nearest - centre sy0 sy1
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        odb::dbSBox_create $swire $m9 [expr {$best - 60}] [expr {min($low - 60, $sy0)}] [expr {$best + 60}] \
            [expr {max($high + 60, $sy1)}] STRIPE
        odb::dbSBox_create $swire [dict get $mesh_vias "$net_name $centre"] $best $centre STRIPE
        incr second_straps
    }
}
puts "trunk_spans: [dict size $gaps] rail gaps between register files, $second_stacks second stacks under\
    $second_straps new M9 straps"
