# Power grid: after pdngen

# M6 pads of the via stacks
# pdngen builds the M5-to-M6 level of each stack with 11 nm of M6 around the cut on all four sides (46 x 54 nm), and
# a 54 nm tall M6 patch to go with it. At that width the kit asks 72 nm to the next M6 wire, so the pads reached the
# tracks on both sides and left about 5,000 spacing faults and shorts on M6 in run 014. The kit's own VIA56 has no
# overhang across the wire (46 x 32 nm), so each pad becomes that via and each patch a plain 32 nm wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via56 [$tech findVia VIA56]
set m6 [$tech findLayer M6]
set half [expr {[$m6 getWidth] / 2}]

set pads {}
set patches {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via ne "NULL" && [string match via5_6_* [$via getName]]} {
                    lappend pads $sbox
                }
            } elseif {[$sbox getTechLayer] eq $m6 && [$sbox getDY] > 2 * $half && [$sbox getDX] < 1000} {
                lappend patches $sbox
            }
        }
    }
}

foreach sbox $pads {
    set swire [$sbox getSWire]
    lassign [$sbox getViaXY] x y
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $via56 $x $y $type
}

foreach sbox $patches {
    set swire [$sbox getSWire]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    set box [list [$sbox xMin] [expr {$y - $half}] [$sbox xMax] [expr {$y + $half}]]
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $m6 {*}$box $type
}
utl::report "yee_tile: [llength $pads] M6 stack pads as VIA56, [llength $patches] M6 patches at wire width"

# Stacks stepped onto the M6 tracks
# The rails lie every 0.27 um and the kit's M6 tracks every 64 nm, so a pad at its rail's height falls between two
# tracks and blocks both. Each stack therefore steps on M5 to the M6 track nearest its pad that rule (c) leaves free,
# at most 96 nm away, and carries its M6, M7 and M8 levels there. The pad then blocks that one track, and no pad lies
# on a reserved track. The memories' stacks step the same way from their M4 pins.
source $::env(YEE_ROOT)/flow/scripts/reserved_tracks.tcl
yee_reserve_tracks M6
set m6_grid [lsort -integer -unique [[$block findTrackGrid $m6] getGridY]]
set m6_first [lindex $m6_grid 0]
set m6_pitch [expr {[lindex $m6_grid 1] - $m6_first}]
set m6_count [llength $m6_grid]
set m5 [$tech findLayer M5]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

proc yee_step_track {y m6_first m6_pitch m6_count} {
    set nearest [expr {round(double($y - $m6_first) / $m6_pitch)}]
    set best ""
    foreach index [list $nearest [expr {$nearest - 1}] [expr {$nearest + 1}] [expr {$nearest - 2}] \
            [expr {$nearest + 2}]] {
        if {$index < 0 || $index >= $m6_count || $index % 4 == 0} {
            continue
        }
        set track [expr {$m6_first + $index * $m6_pitch}]
        if {$best eq "" || abs($track - $y) < abs($best - $y) || \
                (abs($track - $y) == abs($best - $y) && $track < $best)} {
            set best $track
        }
    }
    return $best
}

# stack shapes by column: vias by their centre, patches on M5 to M8 by their centre
set stack_vias {}
set stack_patches {}
set stack_pads {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set name [$via getName]
                lassign [$sbox getViaXY] x y
                if {$name eq "VIA56"} {
                    lappend stack_pads [list $sbox $x $y]
                } elseif {[regexp {^via[678]_[789]_} $name]} {
                    dict lappend stack_vias "$x $y" $sbox
                }
            } elseif {[[$sbox getTechLayer] getName] in {M5 M6 M7 M8} && [$sbox getDX] < 300 && [$sbox getDY] < 300} {
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                dict lappend stack_patches "$x $y" $sbox
            }
        }
    }
}

set stepped 0
set longest_step 0
foreach pad $stack_pads {
    lassign $pad sbox x y
    set upper [yee_step_track $y $m6_first $m6_pitch $m6_count]
    if {$upper eq ""} {
        utl::error FLW 953 "no free M6 track near the stack pad at ($x, $y)"
    }
    if {$upper == $y} {
        continue
    }
    set shift [expr {$upper - $y}]
    set swire [$sbox getSWire]
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $via56 $x $upper $type
    if {[dict exists $stack_vias "$x $y"]} {
        foreach via_box [dict get $stack_vias "$x $y"] {
            set via [$via_box getBlockVia]
            set via_type [$via_box getWireShapeType]
            set via_wire [$via_box getSWire]
            odb::dbSBox_destroy $via_box
            odb::dbSBox_create $via_wire $via $x $upper $via_type
        }
    }
    # the M6 to M8 patches move with the pad, the M5 patch stretches from the cut below to the pad
    set stretched 0
    for {set centre [expr {$y - 10}]} {$centre <= $y + 10} {incr centre} {
        if {![dict exists $stack_patches "$x $centre"]} {
            continue
        }
        foreach patch [dict get $stack_patches "$x $centre"] {
            set layer [$patch getTechLayer]
            set box [list [$patch xMin] [$patch yMin] [$patch xMax] [$patch yMax]]
            set patch_type [$patch getWireShapeType]
            set patch_wire [$patch getSWire]
            lassign $box x0 y0 x1 y1
            if {$layer eq $m5} {
                set box [list $x0 [expr {min($y0, $upper - 27)}] $x1 [expr {max($y1, $upper + 27)}]]
                set stretched 1
            } else {
                set box [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
            }
            odb::dbSBox_destroy $patch
            odb::dbSBox_create $patch_wire $layer {*}$box $patch_type
        }
        dict unset stack_patches "$x $centre"
    }
    # a stack whose V4 and V5 shared their M5 enclosure gets a patch of its own
    if {!$stretched} {
        odb::dbSBox_create $swire $m5 [expr {$x - 23}] [expr {min($y, $upper) - 27}] [expr {$x + 23}] \
            [expr {max($y, $upper) + 27}] DRCFILL
    }
    incr stepped
    set longest_step [expr {max($longest_step, abs($shift))}]
}
utl::report "yee_tile: [llength $stack_pads] stacks, $stepped stepped onto a free M6 track (longest step\
    $longest_step nm)"

# Register files
# Each file draws about 6.3 mW through eleven M4 pins a net, and pdngen reaches them only from the single strap pair
# that crosses the file (run 014: 9.95% drop). So every file gets four more strap pairs on the core straps' lattice,
# 1.024 um apart, as supply pins, and a stack from each strap to each pin of its net, stepped on M5 to the nearest
# free M6 track as above. Its vias are those of pdngen's own stacks on the file.
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set clearance [expr {round(0.064 * $dbu)}]
set lattice [expr {round(1.024 * $dbu)}]

set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set m6_tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
    if {[lsearch -exact -integer $reserved $y] < 0} {
        lappend m6_tracks $y
    }
}
set m6_tracks [lsort -integer -unique $m6_tracks]
set reserved [lsort -integer -unique $reserved]

proc yee_free_m6_track {y tracks reserved clearance} {
    set best ""
    foreach track $tracks {
        if {abs($track - $y) > 200} {
            continue
        }
        set clear 1
        foreach r $reserved {
            if {abs($r - $track) < $clearance} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || abs($track - $y) < abs($best - $y))} {
            set best $track
        }
    }
    return $best
}

set files 0
set stacks 0
set skipped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
        continue
    }
    incr files
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
        set pins {}
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                    [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
        }
        set pin_left [expr {[lindex $pins 0 0] + 60}]
        set pin_right [expr {[lindex $pins 0 2] - 60}]
        set pin_bottom [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
        set pin_top [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]

        # the core strap of this net that crosses the file, and pdngen's vias on it
        set core_x ""
        set templates {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $m9 && [$sbox xMin] >= $pin_left - 60 && \
                        [$sbox xMax] <= $pin_right + 60 && [$sbox yMin] < $pin_bottom && [$sbox yMax] > $pin_top} {
                    set core_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                    set strap_half [expr {[$sbox getDX] / 2}]
                }
            }
        }
        if {$core_x eq ""} {
            utl::error FLW 950 "no $net_name strap crosses [$inst getName]"
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                lassign [$sbox getViaXY] vx vy
                if {$vx != $core_x || $vy < $pin_bottom || $vy > $pin_top} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        dict set templates [[$layer getLowerLayer] getName] $via
                    }
                }
            }
        }
        set existing {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match VIA45* [[$sbox getBlockVia] getName]]} {
                    lassign [$sbox getViaXY] vx vy
                    if {$vx == $core_x} {
                        lappend existing $vy
                    }
                }
            }
        }
        set swire [lindex [$net getSWires] 0]

        # strap positions on the lattice, inside the pins
        set xs {}
        for {set x [expr {$core_x - 4 * $lattice}]} {$x <= $core_x + 4 * $lattice} {incr x $lattice} {
            if {$x >= $pin_left && $x <= $pin_right} {
                lappend xs $x
            }
        }
        foreach x $xs {
            if {$x != $core_x} {
                set strap [list [expr {$x - $strap_half}] $pin_bottom [expr {$x + $strap_half}] $pin_top]
                odb::dbSBox_create $swire $m9 {*}$strap STRIPE
                set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
                odb::dbBox_create $bpin $m9 {*}$strap
                $bpin setPlacementStatus FIRM
            }
            foreach pin $pins {
                set y [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}]
                if {$x == $core_x && [lsearch -exact -integer $existing $y] >= 0} {
                    continue
                }
                set upper [yee_free_m6_track $y $m6_tracks $reserved $clearance]
                if {$upper eq ""} {
                    incr skipped
                    continue
                }
                # the other net's M8 mesh
                set blocked 0
                foreach other_wire [$other getSWires] {
                    foreach sbox [$other_wire getWires] {
                        if {![$sbox isVia] && [$sbox getTechLayer] eq $m8 && [$sbox xMin] < $x + 200 && \
                                [$sbox xMax] > $x - 200 && [$sbox yMin] < $upper + 120 && [$sbox yMax] > $upper - 120} {
                            set blocked 1
                        }
                    }
                }
                if {$blocked} {
                    incr skipped
                    continue
                }
                # patches as in pdngen's stacks: M5 over both vias, M6 and M8 around the cuts
                odb::dbSBox_create $swire [dict get $templates M4] $x $y STRIPE
                set low [expr {min($y, $upper) - 27}]
                set high [expr {max($y, $upper) + 27}]
                odb::dbSBox_create $swire $m5 [expr {$x - 41}] $low [expr {$x + 41}] $high DRCFILL
                odb::dbSBox_create $swire $via56 $x $upper STRIPE
                odb::dbSBox_create $swire $m6 [expr {$x - $strap_half}] [expr {$upper - $half}] \
                    [expr {$x + $strap_half}] [expr {$upper + $half}] DRCFILL
                odb::dbSBox_create $swire [dict get $templates M6] $x $upper STRIPE
                odb::dbSBox_create $swire [dict get $templates M7] $x $upper STRIPE
                odb::dbSBox_create $swire $m8 [expr {$x - 94}] [expr {$upper - 20}] [expr {$x + 94}] \
                    [expr {$upper + 20}] DRCFILL
                odb::dbSBox_create $swire [dict get $templates M8] $x $upper STRIPE
                incr stacks
            }
        }
    }
}
utl::report "yee_tile: $stacks stacks added on $files register files, $skipped pin crossings left without one"

# Stacks through the M8 mesh
# pdngen builds every rail's stack up to M9 whether or not an M8 strap of the mesh crosses the rail there. Under a
# strap of the other net the stack's M8 pad lies inside that strap, a short between VDD and VSS (run 021's LVS
# listed VDD to VSS among its shorts). Under a strap of its own net the stack's V8 cut overlaps a cut of the mesh's
# array (V8.W.1 and V8.S.1-2 on run 021's GDS). So a stack whose M8 pad lies within M8 spacing of a strap loses its
# V8 via. Unless the pad lies wholly inside a strap of its own net, which then carries it to M9, it also loses its
# M8 pad and V7 via and ends on M7, still tied to its rail. A strap is 0.48 um tall, wider than a row, so it lies
# over every stack of one or two rails along the whole core: such a rail would lose every stack and float (the flow's
# grid check found 1,867 unconnected VDD shapes). So each stack that ends on M7 gets an M7 wire along its column to
# the nearest stack of its net in that column that still reaches M9, 0.54 or 1.08 um away. The column is an M7 track
# that the net's own stack pads already cut every 0.54 um.
set m8_spacing [$m8 getSpacing]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m8 && [$sbox getDX] > 2 * $dbu} {
                lappend straps [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
set cut_v8 0
set cut_v7 0
set m7_half [expr {[$m7 getWidth] / 2}]
set bridges 0
set unbridged 0
set longest 0
foreach net_name {VDD VSS} {
    # the M8 level of each stack: V7 and V8 vias of one cut, and the M8 pad, by the stack's centre
    set levels {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || ![regexp {^via([78])_[89]_} [$via getName] -> lower]} {
                    continue
                }
                set params [$via getViaParams]
                if {[$params getNumCutRows] * [$params getNumCutCols] != 1} {
                    continue
                }
                lassign [$sbox getViaXY] x y
                dict lappend levels "$x $y" [list V$lower $sbox]
            } elseif {[$sbox getTechLayer] eq $m8 && [$sbox getDX] < $dbu} {
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                dict lappend levels "$x $y" [list pad $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set whole {}
    set cut {}
    dict for {centre shapes} $levels {
        set pad ""
        foreach shape $shapes {
            if {[lindex $shape 0] eq "pad"} {
                set pad [lrange $shape 2 5]
            }
        }
        if {$pad eq ""} {
            continue
        }
        lassign $pad px0 py0 px1 py1
        set near 0
        set carried 0
        foreach strap $straps {
            lassign $strap strap_net sx0 sy0 sx1 sy1
            if {$sx0 - $m8_spacing < $px1 && $sx1 + $m8_spacing > $px0 && \
                    $sy0 - $m8_spacing < $py1 && $sy1 + $m8_spacing > $py0} {
                set near 1
                if {$strap_net eq $net_name && $sx0 <= $px0 && $sx1 >= $px1 && $sy0 <= $py0 && $sy1 >= $py1} {
                    set carried 1
                }
            }
        }
        lassign $centre cx cy
        if {!$near} {
            dict lappend whole $cx $cy
            continue
        }
        if {!$carried} {
            lappend cut $cx $cy
        } else {
            dict lappend whole $cx $cy
        }
        foreach shape $shapes {
            set kind [lindex $shape 0]
            if {$kind eq "V8" || !$carried} {
                odb::dbSBox_destroy [lindex $shape 1]
                if {$kind eq "V8"} {
                    incr cut_v8
                } elseif {$kind eq "V7"} {
                    incr cut_v7
                }
            }
        }
    }
    # M7 bridges from each stack cut at M7 to the nearest whole stack in its column
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set reach [expr {round(2.2 * $dbu)}]
    foreach {cx cy} $cut {
        set best ""
        if {[dict exists $whole $cx]} {
            foreach wy [dict get $whole $cx] {
                if {abs($wy - $cy) <= $reach && ($best eq "" || abs($wy - $cy) < abs($best - $cy))} {
                    set best $wy
                }
            }
        }
        if {$best eq ""} {
            incr unbridged
            continue
        }
        odb::dbSBox_create $swire $m7 [expr {$cx - $m7_half}] [expr {min($cy, $best) - $m7_half}] \
            [expr {$cx + $m7_half}] [expr {max($cy, $best) + $m7_half}] STRIPE
        incr bridges
        set longest [expr {max($longest, abs($best - $cy))}]
    }
}
utl::report "yee_tile: stacks under the M8 mesh: $cut_v8 V8 vias removed, $cut_v7 of them down to M7, $bridges\
    bridged on M7 (longest [format %.2f [expr {double($longest) / $dbu}]] um)"
if {$unbridged} {
    utl::error FLW 951 "$unbridged stacks end on M7 with no stack of their net reaching M9 within 2.2 um in the column"
}

# Second stacks between the register files
# A rail segment between two register files is about 13 um long and crosses one strap pair, so it holds one stack of
# each net, which the clock trunk's span plan may not remove (detail_route_pre.tcl), and the trunk crossing it finds
# no clear M6 track (run 029). Each such segment gets a second stack of each net, a copy of the first moved along the
# rail by six periods of the register files' strap lattice, or fewer where the segment is too short, under a short M9
# strap that reaches the net's M8 mesh strap and joins it with the mesh's own via.
set m2 [$tech findLayer M2]
set end_margin [expr {round(0.5 * $dbu)}]
set file_reach [expr {round(1.5 * $dbu)}]
set longest_gap [expr {round(20.0 * $dbu)}]
# a stack's upper levels stand on the M6 track it stepped to, within 0.1 um of its rail
set step_reach [expr {round(0.1 * $dbu)}]

set register_files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend register_files [$inst getBBox]
    }
}
proc yee_beside_file {x edge files reach} {
    foreach box $files {
        set side [expr {$edge eq "left" ? [$box xMax] : [$box xMin]}]
        if {abs($x - $side) <= $reach} {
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
            if {[yee_beside_file [$sbox xMin] left $register_files $file_reach] && \
                    [yee_beside_file [$sbox xMax] right $register_files $file_reach]} {
                dict lappend gaps "[$sbox xMin] [$sbox xMax]" \
                    [list $net_name [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            }
        }
    }
}

# stack shapes by net and column, whole stacks by their single-cut V8
set stack_shapes {}
set whole_stacks {}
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
                        dict set whole_stacks "$net_name $x $y" 1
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
            foreach key [dict keys $whole_stacks "$net_name *"] {
                lassign $key - x stack_y
                if {abs($stack_y - $y) <= $step_reach && $x >= $x0 && $x <= $x1} {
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
            if {$rail_net ne $net_name} {
                continue
            }
            set top ""
            set others 0
            foreach key [dict keys $whole_stacks "$net_name *"] {
                lassign $key - x stack_y
                if {abs($stack_y - $y) > $step_reach || $x < $x0 || $x > $x1} {
                    continue
                }
                if {$x == $column} {
                    set top $stack_y
                } else {
                    incr others
                }
            }
            if {$top eq "" || $others} {
                continue
            }
            foreach shape [dict get $stack_shapes "$net_name $column"] {
                if {[lindex $shape 0] eq "via"} {
                    lassign $shape - swire via x vy type
                    if {abs($vy - $y) <= $step_reach} {
                        odb::dbSBox_create $swire $via [expr {$x + $shift}] $vy $type
                    }
                } else {
                    lassign $shape - swire layer bx0 by0 bx1 by1 type
                    if {abs(($by0 + $by1) / 2 - $y) <= $step_reach} {
                        odb::dbSBox_create $swire $layer [expr {$bx0 + $shift}] $by0 [expr {$bx1 + $shift}] $by1 $type
                    }
                }
            }
            set low [expr {$low eq "" ? $top : min($low, $top)}]
            set high [expr {$high eq "" ? $top : max($high, $top)}]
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
            utl::error FLW 952 "no $net_name mesh strap for the second stacks at\
                [format %.3f [expr {$best / double($dbu)}]] um"
        }
        lassign $nearest - centre sy0 sy1
        set swire [lindex [[$block findNet $net_name] getSWires] 0]
        odb::dbSBox_create $swire $m9 [expr {$best - 60}] [expr {min($low - 60, $sy0)}] [expr {$best + 60}] \
            [expr {max($high + 60, $sy1)}] STRIPE
        odb::dbSBox_create $swire [dict get $mesh_vias "$net_name $centre"] $best $centre STRIPE
        incr second_straps
    }
}
utl::report "yee_tile: [dict size $gaps] rail segments between register files, $second_stacks second stacks under\
    $second_straps new M9 straps"

source $::env(YEE_ROOT)/flow/scripts/clock_rules.tcl
