# Rule report from the routed database: (a) clock wire above the leaf level, (b) padding, (c) reserved tracks
# Usage: CHECK_ODB=6_final.odb openroad -exit scripts/check_rules.tcl

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL CHECK_ODB is not set or names no file"
    puts "check_rules: cannot run"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set cannot_run 0

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc fail {message} {
    incr ::failures
    puts "  FAIL $message"
}

# Shapes as {layer xMin yMin xMax yMax}. A via becomes the metal boxes of its layers, placed by its bounding box.
proc via_boxes {via x0 y0} {
    set origin [$via getBBox]
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        set dx [expr {$x0 - [$origin xMin]}]
        set dy [expr {$y0 - [$origin yMin]}]
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

# segments and via boxes of a net's routed wire; each shape carries "segment" or "via" at its end
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator $::path_iterator
    set path_shape $::path_shape
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $::wire_path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [via_boxes $via [$shape xMin] [$shape yMin]] {
                    lappend shapes [concat $box via]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] segment]
            }
        }
    }
    return $shapes
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                foreach box [via_boxes $via [$sbox xMin] [$sbox yMin]] {
                    lappend shapes [concat $box via]
                }
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] \
                    [$sbox yMax] segment]
            }
        }
    }
    return $shapes
}

# gap between two boxes, 0 when they touch
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

puts "Rule report for [$block getName] ([file tail $::env(CHECK_ODB)])"

# The clock network runs from the clock ports through buffers, inverters and clock gates. A net that drives any
# other pin (a register's or a memory's clock pin) is a leaf net, and every other clock net is above the leaf level.
set distribution {^(BUF|INV|CKINV|CKBUF|HB|ICG)}
set clock_nets {}
set queue {}
set missing_ports {}
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend missing_ports $port
        continue
    }
    lappend queue [list [$bterm getNet] $port]
}
while {[llength $queue]} {
    lassign [lindex $queue 0] net clock
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $distribution [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $clock]
                }
            }
        } else {
            set leaf 1
        }
    }
    dict set clock_nets [$net getName] [list $net $clock $leaf]
}
set trunks {}
dict for {name item} $clock_nets {
    lassign $item net clock leaf
    if {!$leaf} {
        lappend trunks $net
    }
}

# routed shapes of those nets
set net_shapes {}
foreach net $trunks {
    if {[$net getWire] ne "NULL"} {
        dict set net_shapes [$net getName] [wire_shapes $net]
    }
}

# reserved tracks: every fourth track of the kit's own M6 and M7 grids, from the first, which are the grids that the
# chip routes on. They come from the installed kit rather than the database, so that a block that draws its own
# tracks cannot move the reserved ones with them.
source $::env(YEE_ROOT)/scripts/kit_tracks.tcl
set die [$block getDieArea]
set reserved {}
set track_counts {}
foreach layer_name {M6 M7} {
    set all [kit_tracks $block $layer_name]
    if {![llength $all]} {
        puts "  FAIL the kit defines no $layer_name tracks"
        set cannot_run 1
    }
    set centres {}
    for {set i 0} {$i < [llength $all]} {incr i 4} {
        lappend centres [lindex $all $i]
    }
    dict set reserved $layer_name $centres
    dict set track_counts $layer_name [llength $all]
}
set obstructions {M6 {} M7 {}}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in {M6 M7}} {
        dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set half_width {}
foreach layer_name {M6 M7} {
    dict set half_width $layer_name [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
}

# gap across the tracks from a shape's span [low, high] to the nearest reserved track of its layer
proc reserved_gap {layer low high} {
    set centres [dict get $::reserved $layer]
    set half [dict get $::half_width $layer]
    set index [lsearch -sorted -integer -bisect $centres $low]
    set nearest Inf
    foreach centre [lrange $centres [expr {max(0, $index)}] [expr {$index + 1}]] {
        set nearest [expr {min($nearest, max(0, max($centre - $half - $high, $low - $centre - $half)))}]
    }
    return $nearest
}

# Every shape on M6 and M7 is held against the reserved tracks (rule c). Shapes near the clock shapes above the leaf
# level also go into buckets of 1 um for the spacing of rule (a).
set bucket $dbu
set margin [expr {2 * [[$tech findLayer M6] getSpacing] + 1}]
set near {}
dict for {name shapes} $net_shapes {
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni {M6 M7}} {
            continue
        }
        for {set i [expr {($x0 - $margin) / $bucket}]} {$i <= ($x1 + $margin) / $bucket} {incr i} {
            for {set j [expr {($y0 - $margin) / $bucket}]} {$j <= ($y1 + $margin) / $bucket} {incr j} {
                dict set near "$layer,$i,$j" 1
            }
        }
    }
}
set upper {}
set shape_counts {}
set blocked {}
proc add_upper {net_name kind shape} {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni {M6 M7}} {
        return
    }
    dict incr ::shape_counts "$layer $kind"
    set item [list $net_name $kind $x0 $y0 $x1 $y1]

    set centres [dict get $::reserved $layer]
    set half [dict get $::half_width $layer]
    set low [expr {$layer eq "M6" ? $y0 : $x0}]
    set high [expr {$layer eq "M6" ? $y1 : $x1}]
    # the first reserved centre above low - half is the one that the shape can cover
    set centre [lindex $centres [expr {[lsearch -sorted -integer -bisect $centres [expr {$low - $half}]] + 1}]]
    if {$centre ne "" && $centre < $high + $half} {
        lappend ::blocked [list $layer $centre $item]
    }

    for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
        for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
            if {[dict exists $::near "$layer,$i,$j"]} {
                dict lappend ::upper "$layer,$i,$j" $item
            }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
        incr routed
        set shapes [expr {[dict exists $net_shapes $name] ? [dict get $net_shapes $name] : [wire_shapes $net]}]
        foreach shape $shapes {
            add_upper $name "[lindex $shape 5] of signal wire" $shape
        }
    }
    foreach shape [special_shapes $net] {
        add_upper $name "[lindex $shape 5] of special wire" $shape
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_upper [[$bterm getNet] getName] "pin" [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]]
        }
    }
}
puts "  $routed nets routed"
if {!$routed} {
    puts "  FAIL the database holds no routed wire, so rules (a) and (c) cannot be measured"
    set cannot_run 1
}

# Rule (a)
puts "\nRule (a): every clock net above the leaf level routes on M6 and M7 at double spacing"
foreach port $missing_ports {
    fail "no clock port $port"
}
puts "  [dict size $clock_nets] clock nets, [llength $trunks] above the leaf level"
if {$routed && ![llength $trunks]} {
    fail "no clock net above the leaf level: the database has no clock tree"
}

# non-default rule: present on each of those nets, spacing at least twice the layer's minimum on M6 and M7
set rules {}
set without 0
foreach net $trunks {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        if {[incr without] <= 10} {
            fail "[$net getName] has no non-default rule"
        }
        continue
    }
    dict set rules [$rule getName] $rule
}
if {$without > 10} {
    fail "$without nets above the leaf level in all have no non-default rule"
}
dict for {name rule} $rules {
    foreach layer_name {M6 M7} {
        set layer [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            fail "rule $name says nothing for $layer_name"
            continue
        }
        set ratio [expr {double([$layer_rule getSpacing]) / [$layer getSpacing]}]
        puts [format "  rule %s on %s: spacing %s um, %.2f times the minimum of %s um" $name $layer_name \
            [um [$layer_rule getSpacing]] $ratio [um [$layer getSpacing]]]
        if {$ratio < 2.0} {
            fail "rule $name spacing on $layer_name is under twice the minimum"
        }
    }
}

# wire by layer; M1 to M5 only as pin access, within reach of one of the net's own pins
set reach [expr {1.0 * $dbu}]
set lengths {}
set stray 0
set access 0
set longest_access 0
set unrouted 0
foreach net $trunks {
    if {!$routed} {
        break
    }
    set name [$net getName]
    if {![dict exists $net_shapes $name]} {
        if {[incr unrouted] <= 10} {
            fail "$name is not routed"
        }
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach shape [dict get $net_shapes $name] {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$kind ne "segment"} {
            continue
        }
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        if {$layer in {M6 M7}} {
            continue
        }
        set nearest Inf
        foreach pin $pins {
            set nearest [expr {min($nearest, [gap [list $x0 $y0 $x1 $y1] \
                [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]])}]
        }
        if {$nearest <= $reach} {
            incr access
            set longest_access [expr {max($longest_access, $length)}]
        } elseif {[incr stray] <= 10} {
            fail "$name has $layer wire at ([um $x0], [um $y0]) to ([um $x1], [um $y1]), [um $nearest] um from its pins"
        }
    }
}
if {$unrouted > 10} {
    fail "$unrouted nets above the leaf level in all are not routed"
}
if {$stray > 10} {
    fail "$stray segments in all lie on M1 to M5 away from the pins"
}
if {$routed} {
    set summary {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend summary "$layer [format %.1f [expr {[dict get $lengths $layer] / double($dbu)}]]"
    }
    puts "  wire above the leaf level, um: [join $summary {, }]"
    puts "  pin access on M1 to M5: $access segments within [um $reach] um of a pin, longest [um $longest_access] um"
}

# measured spacing of those nets' M6 and M7 shapes to every shape of another net
# The reserved tracks hold no block wire but will carry the chip's own, so the gap to them is shown beside.
set closest {M6 {Inf {}} M7 {Inf {}}}
set crowded 0
set reserved_gap {M6 Inf M7 Inf}
foreach net $trunks {
    set name [$net getName]
    if {![dict exists $net_shapes $name]} {
        continue
    }
    foreach shape [dict get $net_shapes $name] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni {M6 M7}} {
            continue
        }
        set double [expr {2 * [[$tech findLayer $layer] getSpacing]}]
        set nearest Inf
        set neighbour ""
        set margin [expr {$double + 1}]
        for {set i [expr {($x0 - $margin) / $bucket}]} {$i <= ($x1 + $margin) / $bucket} {incr i} {
            for {set j [expr {($y0 - $margin) / $bucket}]} {$j <= ($y1 + $margin) / $bucket} {incr j} {
                if {![dict exists $upper "$layer,$i,$j"]} {
                    continue
                }
                foreach item [dict get $upper "$layer,$i,$j"] {
                    if {[lindex $item 0] eq $name} {
                        continue
                    }
                    set distance [gap [list $x0 $y0 $x1 $y1] [lrange $item 2 5]]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set neighbour $item
                    }
                }
            }
        }
        if {$nearest < [lindex [dict get $closest $layer] 0]} {
            dict set closest $layer [list $nearest $name $neighbour]
        }
        if {$nearest < $double && [incr crowded] <= 10} {
            fail [format "%s on %s at (%s, %s) is %s um from %s of %s" $name $layer [um $x0] [um $y0] \
                [um $nearest] [lindex $neighbour 1] [lindex $neighbour 0]]
        }
        set low [expr {$layer eq "M6" ? $y0 : $x0}]
        set high [expr {$layer eq "M6" ? $y1 : $x1}]
        dict set reserved_gap $layer [expr {min([dict get $reserved_gap $layer], [reserved_gap $layer $low $high])}]
    }
}
if {$crowded > 10} {
    fail "$crowded shapes in all lie closer than double spacing"
}
foreach layer {M6 M7} {
    lassign [dict get $closest $layer] nearest name neighbour
    if {$nearest eq "Inf"} {
        puts "  $layer: no clock shape above the leaf level"
        continue
    }
    puts [format "  %s: closest other shape %s um (%s beside %s of %s), double spacing %s um, reserved track %s um" \
        $layer [um $nearest] $name [lindex $neighbour 1] [lindex $neighbour 0] \
        [um [expr {2 * [[$tech findLayer $layer] getSpacing]}]] \
        [expr {[dict get $reserved_gap $layer] eq "Inf" ? "none near" : [um [dict get $reserved_gap $layer]]}]]
}
set rule_a $failures

# Rule (b)
puts "\nRule (b): one free placement site on each side of every cell with five or more signal pins"

set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5} {
            dict set padded_masters [$master getName] $signals
        }
    }
}

# Fillers and decaps (CORE SPACER) leave a site free. Taps and every other cell occupy their sites.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend placed [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set counted {}
set tight 0
set fewest_left Inf
set fewest_right Inf
dict for {y cells} $placed {
    set cells [lsort -integer -index 0 $cells]
    set segments [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
    for {set i 0} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] x0 x1 inst
        set name [[$inst getMaster] getName]
        if {![dict exists $padded_masters $name]} {
            continue
        }
        dict incr counted $name
        set segment {}
        foreach candidate $segments {
            if {$x0 >= [lindex $candidate 0] && $x1 <= [lindex $candidate 1]} {
                set segment $candidate
            }
        }
        if {$segment eq ""} {
            if {[incr tight] <= 10} {
                fail "[$inst getName] ($name) lies in no row"
            }
            continue
        }
        set left [lindex $segment 0]
        if {$i > 0} {
            set left [expr {max($left, [lindex $cells [expr {$i - 1}] 1])}]
        }
        set right [lindex $segment 1]
        if {$i + 1 < [llength $cells]} {
            set right [expr {min($right, [lindex $cells [expr {$i + 1}] 0])}]
        }
        set free_left [expr {($x0 - $left) / $site_width}]
        set free_right [expr {($right - $x1) / $site_width}]
        set fewest_left [expr {min($fewest_left, $free_left)}]
        set fewest_right [expr {min($fewest_right, $free_right)}]
        if {($free_left < 1 || $free_right < 1) && [incr tight] <= 10} {
            fail [format "%s (%s) at (%s, %s) has %d free sites on the left and %d on the right" [$inst getName] \
                $name [um $x0] [um $y] $free_left $free_right]
        }
    }
}
if {$tight > 10} {
    fail "$tight padded cells in all lack a free site"
}
set total [tcl::mathop::+ 0 {*}[dict values $counted]]
puts "  [dict size $padded_masters] masters with five or more signal pins, $total cells placed of [dict size $counted]"
foreach {name count} [lrange [lsort -stride 2 -integer -decreasing -index 1 $counted] 0 19] {
    puts [format "    %-28s %2d pins %7d cells" $name [dict get $padded_masters $name] $count]
}
if {$total} {
    puts "  fewest free sites: $fewest_left on the left, $fewest_right on the right"
} else {
    fail "no placed cell has five or more signal pins"
}
set rule_b [expr {$failures - $rule_a}]

# Rule (c)
puts "\nRule (c): one track in four on M6 and M7 free of block shapes across the outline"

# Each reserved track needs its obstruction over the whole die, which marks it in the abstract.
foreach layer_name {M6 M7} {
    set centres [dict get $reserved $layer_name]
    set marked 0
    foreach box [dict get $obstructions $layer_name] {
        lassign $box x0 y0 x1 y1
        if {$layer_name eq "M6" && $x0 <= [$die xMin] && $x1 >= [$die xMax]} {
            set centre [expr {($y0 + $y1) / 2}]
        } elseif {$layer_name eq "M7" && $y0 <= [$die yMin] && $y1 >= [$die yMax]} {
            set centre [expr {($x0 + $x1) / 2}]
        } else {
            continue
        }
        if {[lsearch -sorted -integer $centres $centre] >= 0} {
            incr marked
        }
    }
    set tracks [dict get $track_counts $layer_name]
    puts "  $layer_name: [llength $centres] of $tracks tracks reserved, $marked marked by an obstruction"
    if {!$tracks || [llength $centres] < $tracks / 4} {
        fail "$layer_name has fewer than one track in four reserved"
    }
    if {$marked < [llength $centres]} {
        fail "[expr {[llength $centres] - $marked}] reserved $layer_name tracks have no obstruction"
    }
}

# every signal wire, via, special wire and pin on M6 and M7, held against the reserved tracks in the pass above
# the first ten of each layer
set listed {M6 0 M7 0}
set covered {}
foreach hit $blocked {
    lassign $hit layer centre item
    lassign $item name kind x0 y0 x1 y1
    dict set covered "$layer $centre" 1
    dict incr listed $layer
    if {[dict get $listed $layer] <= 10} {
        fail [format "%s of %s on reserved %s track at %s um, shape (%s, %s) to (%s, %s)" $kind $name $layer \
            [um $centre] [um $x0] [um $y0] [um $x1] [um $y1]]
    }
}
foreach layer_name {M6 M7} {
    if {[dict get $listed $layer_name] > 10} {
        set tracks [llength [lsearch -all -glob [dict keys $covered] "$layer_name *"]]
        fail "[dict get $listed $layer_name] $layer_name shapes in all lie on $tracks of the reserved tracks"
    }
}
set checked {}
foreach key [lsort [dict keys $shape_counts]] {
    lappend checked "$key [dict get $shape_counts $key]"
}
puts "  shapes checked: [join $checked {, }]"
set rule_c [expr {$failures - $rule_a - $rule_b}]

# verdict
puts ""
foreach {rule count} [list (a) $rule_a (b) $rule_b (c) $rule_c] {
    puts "rule $rule: [expr {$count ? "FAIL, $count findings" : "met"}]"
}
if {$cannot_run} {
    puts "check_rules: cannot run"
    exit 1
}
if {$failures} {
    puts "check_rules: $failures failures"
    exit 1
}
puts "check_rules: passed (rules (a), (b) and (c))"
