# Netlist, reserved tracks and LEF abstract

set work $::env(VIEWS_WORK)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# netlist without physical-only cells
# Taps, fillers and decaps are the masters that have supply pins only.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
write_verilog -remove_cells $physical $work/yee_tile.v
utl::report "views: netlist without $removed physical-only instances of [llength $physical] masters"

# reserved tracks
# The flow keeps one track in four on M6 and M7 under a routing obstruction of wire width that spans the die. Those
# obstructions are the record of the tracks. Each group of evenly spaced tracks becomes one line of the list.
proc to_microns {value} {
    global units
    return [format %.3f [expr {double($value) / $units}]]
}

set listing [open $work/yee_tile_reserved.txt w]
puts $listing "# yee_tile: M6 and M7 tracks kept free of block wiring over the whole macro, for chip routes"
puts $listing "# Positions are track centres in um from the macro origin. The block keeps its own metal at least the"
puts $listing "# spacing away from a wire of the given width on each track. They are every fourth track of the kit's"
puts $listing "# own M6 and M7 grids from the first, so a chip route on those grids uses them where the macro origin"
puts $listing "# lies on the 0.064 um pitch."
puts $listing "# layer direction first pitch count width spacing"
set reserved [dict create]
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set centres {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} {
            continue
        }
        if {$horizontal} {
            set spans [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
            set across [list [$box yMin] [$box yMax]]
        } else {
            set spans [expr {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
            set across [list [$box xMin] [$box xMax]]
        }
        lassign $across low high
        if {$spans && $high - $low == $width} {
            lappend centres [expr {($low + $high) / 2}]
        }
    }
    set centres [lsort -integer -unique $centres]

    set grid [$block findTrackGrid $layer]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    foreach centre $centres {
        if {[lsearch -sorted -integer $tracks $centre] < 0} {
            error "reserved $name wire at [to_microns $centre] um is off the track grid"
        }
    }
    if {[llength $centres] < [llength $tracks] / 4} {
        error "only [llength $centres] of [llength $tracks] $name tracks are reserved"
    }
    utl::report "views: $name [llength $centres] of [llength $tracks] tracks reserved"
    dict set reserved $name $centres

    set spacing [$layer getSpacing]
    set direction [expr {$horizontal ? "horizontal" : "vertical"}]
    set first [lindex $centres 0]
    set previous $first
    set pitch 0
    set count 1
    foreach centre [concat [lrange $centres 1 end] {{}}] {
        if {$centre ne "" && ($count == 1 || $centre - $previous == $pitch)} {
            set pitch [expr {$centre - $previous}]
            set previous $centre
            incr count
            continue
        }
        puts $listing [format "%s %s %s %s %d %s %s" $name $direction [to_microns $first] [to_microns $pitch] $count \
            [to_microns $width] [to_microns $spacing]]
        set first $centre
        set previous $centre
        set pitch 0
        set count 1
    }
}
close $listing

# abstract
# The stock abstract blocks every layer the block uses over the whole outline. On M6 and M7 the obstruction becomes
# strips between the reserved tracks, which leave each track and its spacing free. The strips are far wider than a
# wire, and this kit applies the wide-metal spacing to obstructions (USEMINSPACING OBS OFF), so a design-rule width
# of one wire is given to them. Otherwise a chip route on a reserved track would need 72 nm from each strip.
write_abstract_lef -bloat_occupied_layers $work/yee_tile_bloated.lef

set strips [dict create]
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set low [$die yMin]
        set high [$die yMax]
    } else {
        set low [$die xMin]
        set high [$die xMax]
    }
    set lines [list "    # $name tracks for chip routes left open, see yee_tile_reserved.txt" \
        "    LAYER $name DESIGNRULEWIDTH [to_microns [$layer getWidth]] ;"]
    set start $low
    foreach centre [concat [dict get $reserved $name] [list [expr {$high + $keep}]]] {
        set end [expr {min($centre - $keep, $high)}]
        if {$end > $start} {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set rect [list [$die xMin] $start [$die xMax] $end]
            } else {
                set rect [list $start [$die yMin] $end [$die yMax]]
            }
            lappend lines "      RECT [join [lmap value $rect {to_microns $value}]] ;"
        }
        set start [expr {$centre + $keep}]
    }
    dict set strips $name $lines
}

set source [open $work/yee_tile_bloated.lef]
set output [open $work/yee_tile.lef w]
set section ""
set layer ""
set replaced {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section ""
        set layer ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {[dict exists $strips $layer]} {
            puts $output [join [dict get $strips $layer] \n]
            lappend replaced $layer
            continue
        }
    }
    if {$section eq "obs" && [dict exists $strips $layer]} {
        continue
    }
    puts $output $line
}
close $source
close $output
foreach name {M6 M7} {
    if {$name ni $replaced} {
        error "the abstract has no $name obstruction"
    }
}
utl::report "views: abstract with [expr {[llength [dict get $strips M6]] - 2}] M6 and\
    [expr {[llength [dict get $strips M7]] - 2}] M7 obstruction strips"
