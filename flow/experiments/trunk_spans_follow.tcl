# How the routed trunk keeps to the pieces that trunk_spans.tcl planned, and where its strays lie
# Usage: ODB=routed.odb PLAN=out.odb.plan STACKS=out.odb.stacks STRAYS=routed.odb.strays DRC=out.odb.drc.rpt \
#        openroad -no_init -exit flow/experiments/trunk_spans_follow.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.270 * $dbu)}]
set gcell [expr {round(0.570 * $dbu)}]

# M6 segments by net
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segments {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [$shape getDX] > [$shape getDY]} {
                dict lappend segments [$net getName] [list [$shape xMin] [$shape xMax] \
                    [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
    }
}

# removed stacks, to tell the pieces that cross a column from those that cross none
set stack_buckets {}
set listing [open $::env(STACKS)]
foreach line [split [read -nonewline $listing] "\n"] {
    lassign $line x y
    dict lappend stack_buckets [expr {$x / $gcell}] [list $x $y]
}
close $listing
proc crosses {px0 px1 t} {
    set reach [expr {round(0.096 * $::dbu)}]
    for {set b [expr {($px0 - $reach) / $::gcell}]} {$b <= ($px1 + $reach) / $::gcell} {incr b} {
        if {![dict exists $::stack_buckets $b]} {
            continue
        }
        foreach stack [dict get $::stack_buckets $b] {
            lassign $stack x y
            if {$x >= $px0 - $reach && $x <= $px1 + $reach && abs($y - $t) < $reach} {
                return 1
            }
        }
    }
    return 0
}

# The length of each piece on its planned track, on the other two tracks of the cleared rail, and elsewhere in the
# band. A piece follows its plan when nothing of its length lies on another rail's tracks.
set totals {planned 0 rail 0 other 0}
set pieces 0
set followed 0
set crossing 0
set crossing_followed 0
set unplanned {}
set listing [open $::env(PLAN)]
foreach line [split [read -nonewline $listing] "\n"] {
    lassign $line name y0 x0 x1 y1 side result
    foreach piece $result {
        lassign $piece px0 px1 band0 band1 t
        if {$t eq ""} {
            lappend unplanned [list $px0 $px1 $band0 $band1]
            continue
        }
        incr pieces
        set rail [expr {round(double($t) / $row_height) * $row_height}]
        set lengths {planned 0 rail 0 other 0}
        if {[dict exists $segments $name]} {
            foreach segment [dict get $segments $name] {
                lassign $segment sx0 sx1 sy
                set overlap [expr {min($sx1, $px1) - max($sx0, $px0)}]
                if {$overlap <= 0 || $sy < $band0 - $gcell || $sy >= $band1 + $gcell} {
                    continue
                }
                if {$sy == $t} {
                    dict incr lengths planned $overlap
                } elseif {abs($sy - $rail) <= round(0.068 * $dbu)} {
                    dict incr lengths rail $overlap
                } else {
                    dict incr lengths other $overlap
                }
            }
        }
        if {[dict get $lengths other] == 0} {
            incr followed
        }
        if {[crosses $px0 $px1 $t]} {
            incr crossing
            if {[dict get $lengths other] == 0 && [dict get $lengths planned] + [dict get $lengths rail] > 0} {
                incr crossing_followed
            }
        }
        foreach key {planned rail other} {
            dict incr totals $key [dict get $lengths $key]
        }
    }
}
close $listing
puts [format "follow: %d of %d planned pieces keep to their cleared rail; M6 length in them: %.1f um on the planned\
    track, %.1f um on the rail's other tracks, %.1f um elsewhere" $followed $pieces \
    [expr {[dict get $totals planned] / double($dbu)}] [expr {[dict get $totals rail] / double($dbu)}] \
    [expr {[dict get $totals other] / double($dbu)}]]
puts "follow: $crossing_followed of the $crossing pieces that cross a cleared column lie on M6 on their cleared rail\
    only"

# macros and stack columns, for the sort of the strays
set macros {}
set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros [$inst getBBox]
    }
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend files [$inst getBBox]
    }
}
proc between_files {x y} {
    foreach box $::files {
        if {$y >= [$box yMin] && $y <= [$box yMax] && abs($x - ([$box xMin] + [$box xMax]) / 2) < 25 * $::dbu} {
            return 1
        }
    }
    return 0
}
set column_xs {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && \
                    [string match via6_7_* [[$sbox getBlockVia] getName]]} {
                dict set column_xs [lindex [$sbox getViaXY] 0] 1
            }
        }
    }
}
set column_xs [lsort -integer [dict keys $column_xs]]
proc column_gap {x0 x1} {
    set index [lsearch -sorted -integer -bisect $::column_xs $x0]
    set nearest Inf
    foreach x [lrange $::column_xs [expr {max(0, $index)}] [expr {$index + 1}]] {
        set nearest [expr {min($nearest, $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0))}]
    }
    return $nearest
}

# Strays (trunk_strays.tcl), each in the first class that fits: inside a piece left without a clear track (beside a
# register file or elsewhere), over a macro, a vertical segment within 0.2 um of a stack column, within 0.2 um of a
# pad, or elsewhere.
set sort {files 0 unplanned 0 macro 0 column 0 pad 0 other 0}
set listing [open $::env(STRAYS)]
foreach line [split [read -nonewline $listing] "\n"] {
    lassign $line name layer sx0 sy0 sx1 sy1 pad_distance
    foreach value {sx0 sy0 sx1 sy1} {
        set $value [expr {round([set $value] * $dbu)}]
    }
    set x [expr {($sx0 + $sx1) / 2}]
    set y [expr {($sy0 + $sy1) / 2}]
    set class other
    foreach piece $unplanned {
        lassign $piece px0 px1 band0 band1
        if {$x >= $px0 - $gcell && $x <= $px1 + $gcell && $y >= $band0 - $gcell && $y < $band1 + $gcell} {
            set class [expr {[between_files $x $y] ? "files" : "unplanned"}]
            break
        }
    }
    if {$class eq "other"} {
        foreach box $macros {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set class macro
                break
            }
        }
    }
    if {$class eq "other" && $sy1 - $sy0 > $sx1 - $sx0 && [column_gap $sx0 $sx1] < 0.2 * $dbu} {
        set class column
    }
    if {$class eq "other" && $pad_distance < 0.2} {
        set class pad
    }
    dict incr sort $class
}
close $listing
set beside 0
foreach piece $unplanned {
    lassign $piece px0 px1 band0 band1
    incr beside [between_files [expr {($px0 + $px1) / 2}] [expr {($band0 + $band1) / 2}]]
}
puts "follow: [llength $unplanned] pieces without a clear track, $beside of them between register files; strays\
    sorted: [dict get $sort files] in those between register files, [dict get $sort unplanned] in the others,\
    [dict get $sort macro] over macros, [dict get $sort column] along stack columns, [dict get $sort pad] at\
    other pads, [dict get $sort other] elsewhere"

# router violations by type and layer, and those between a trunk net and the grid
if {[info exists ::env(DRC)] && [file exists $::env(DRC)]} {
    set kinds {}
    set grid_kinds {}
    set total 0
    set listing [open $::env(DRC)]
    foreach line [split [read $listing] "\n"] {
        if {[regexp {violation type: *(.*)$} $line -> kind]} {
            set kind [string trim $kind]
            set sources ""
        } elseif {[regexp {srcs: *(.*)$} $line -> sources]} {
        } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
            incr total
            dict incr kinds "$kind $layer"
            if {[regexp {net:VDD\M|net:VSS\M} $sources]} {
                dict incr grid_kinds "$kind $layer"
            }
        }
    }
    close $listing
    puts "follow: $total router violations: [join [lmap {key count} $kinds {list $key $count}] {, }]"
    puts "follow: with the grid: [join [lmap {key count} $grid_kinds {list $key $count}] {, }]"
} else {
    puts "follow: no router violation report given"
}
