# Abstract against the reserved-track list: no obstruction or pin on a reserved track or within its spacing
# Usage: tclsh check_abstract.tcl yee_tile.lef yee_tile_reserved.txt

lassign $argv lef_file listing_file

# reserved tracks, in nm
set centres [dict create]
set reach [dict create]
set horizontal [dict create]
set source [open $listing_file]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+) (horizontal|vertical) ([0-9.]+) ([0-9.]+) ([0-9]+) ([0-9.]+) ([0-9.]+)$} $line \
            -> layer direction first pitch count width spacing]} {
        puts "FAIL unparsed line of $listing_file: $line"
        exit 1
    }
    dict set horizontal $layer [expr {$direction eq "horizontal"}]
    dict set reach $layer [expr {round(1000 * ($width / 2 + $spacing))}]
    for {set i 0} {$i < $count} {incr i} {
        dict lappend centres $layer [expr {round(1000 * ($first + $i * $pitch))}]
    }
}
close $source
foreach layer {M6 M7} {
    if {![dict exists $centres $layer]} {
        puts "FAIL no reserved $layer track in $listing_file"
        exit 1
    }
    dict set centres $layer [lsort -integer [dict get $centres $layer]]
}

# the first reserved track that a span from low to high comes near, or -1
proc reserved_near {layer low high} {
    global centres reach
    set tracks [dict get $centres $layer]
    set distance [dict get $reach $layer]
    set i [lsearch -sorted -integer -bisect $tracks [expr {$low - $distance}]]
    foreach centre [lrange $tracks [expr {max($i, 0)}] end] {
        if {$centre - $distance >= $high} {
            return -1
        }
        if {$centre + $distance > $low} {
            return $centre
        }
    }
    return -1
}

# obstructions and pin shapes of the macro
set source [open $lef_file]
set macro ""
set section ""
set layer ""
set shapes [dict create]
set reaching 0
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
        continue
    }
    if {[regexp {^OBS$} $line]} {
        set section OBS
        continue
    }
    if {[regexp {^PIN (\S+)} $line -> pin]} {
        set section "PIN $pin"
        continue
    }
    if {[regexp {^END( \S+)?$} $line]} {
        set layer ""
        continue
    }
    if {$section eq ""} {
        continue
    }
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
        continue
    }
    if {[regexp {^(PORT|DIRECTION|USE|SHAPE) } $line] || $line eq "PORT"} {
        continue
    }
    if {![regexp {^RECT\s+(MASK \d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> mask x1 y1 x2 y2]} {
        puts "FAIL unparsed line in $section of $lef_file: $line"
        exit 1
    }
    if {![dict exists $centres $layer]} {
        continue
    }
    dict incr shapes "$layer [lindex $section 0]"
    if {[dict get $horizontal $layer]} {
        set low [expr {round(1000 * $y1)}]
        set high [expr {round(1000 * $y2)}]
    } else {
        set low [expr {round(1000 * $x1)}]
        set high [expr {round(1000 * $x2)}]
    }
    set centre [reserved_near $layer $low $high]
    if {$centre >= 0} {
        incr reaching
        if {$reaching <= 10} {
            puts [format "FAIL %s %s rect %s %s %s %s reaches the reserved track at %.3f um" \
                $section $layer $x1 $y1 $x2 $y2 [expr {$centre / 1000.0}]]
        }
    }
}
close $source

if {$macro ne "yee_tile"} {
    puts "FAIL no MACRO yee_tile in $lef_file"
    exit 1
}
set missing 0
foreach layer {M6 M7} {
    set count [expr {[dict exists $shapes "$layer OBS"] ? [dict get $shapes "$layer OBS"] : 0}]
    set pins [expr {[dict exists $shapes "$layer PIN"] ? [dict get $shapes "$layer PIN"] : 0}]
    puts [format "%s: %d reserved tracks, %d obstruction and %d pin rectangles" $layer \
        [llength [dict get $centres $layer]] $count $pins]
    # The block routes its clock trunk on M6 and M7, so an abstract without obstructions there is wrong as well.
    if {!$count} {
        puts "FAIL no $layer obstruction in $lef_file"
        incr missing
    }
}
if {$reaching} {
    puts "FAIL $reaching shapes of $lef_file reach a reserved track"
}
if {$reaching || $missing} {
    exit 1
}
puts "PASS no obstruction or pin of $lef_file reaches a reserved track"
