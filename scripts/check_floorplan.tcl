# Placed database and flow settings against the floorplan and scan targets
# Usage: CHECK_ODB=placed.odb CHECK_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

foreach name {CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL $name is not set or names no file"
        exit 1
    }
}

# settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> key value]} {
        dict set settings $key [string trim $value]
    }
}
close $config
set required {YEE_UTILIZATION YEE_ASPECT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y YEE_SCAN_CHAINS MAX_ROUTING_LAYER}
foreach key $required {
    if {![dict exists $settings $key]} {
        puts "FAIL setting $key is missing from $::env(CHECK_CONFIG)"
        exit 1
    }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], signals must stay on M1 to M7"
}
if {[dict get $settings YEE_SCAN_CHAINS] != 16} {
    fail "YEE_SCAN_CHAINS is [dict get $settings YEE_SCAN_CHAINS], the plan has 16 chains"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline: 4:1, long edges north and south
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - [dict get $settings YEE_ASPECT]) > 0.01} {
    fail [format "outline %.3f x %.3f um is %.3f:1, not %s:1" \
        $die_width $die_height $aspect [dict get $settings YEE_ASPECT]]
}

# utilization
set macro_area 0.0
set cell_area 0.0
set instances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_property [odb::dbDoubleProperty_find $block yee_synth_cell_area]
if {$start_property eq "NULL"} {
    fail "the database does not record the synthesized cell area (floorplan.tcl)"
} else {
    set start [expr {([$start_property getValue] + $macro_area) / $core_area}]
    if {abs($start - [dict get $settings YEE_UTILIZATION]) > 0.01} {
        fail [format "starting utilization %.1f%%, target %.0f%%" \
            [expr {100 * $start}] [expr {100 * [dict get $settings YEE_UTILIZATION]}]]
    }
    puts [format "utilization: %.1f%% at the start, %.1f%% placed" \
        [expr {100 * $start}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# macros by wrapper name
proc macro_of {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            return $inst
        }
    }
    fail "no macro for $wrapper"
    return NULL
}

# macro row: nine facing pairs in the planned order, west macro MY and east R0, one height, nearer the north edge
set pairs {auxz bx ey ez halo bz by ex auxy}
set previous_right -1
set row_y {}
set spans {}
foreach pair $pairs {
    set names [expr {$pair eq "halo" ? {u_ram_halo_e u_ram_halo_b} : [list u_ram_${pair}0 u_ram_${pair}1]}]
    lassign [lmap wrapper $names {macro_of $wrapper}] west east
    if {$west eq "NULL" || $east eq "NULL"} {
        continue
    }
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fail "pair $pair is [$west getOrient] + [$east getOrient], the plan has MY + R0 with the pins facing"
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west_box xMax] > [$east_box xMin]} {
        fail "pair $pair: the mirrored macro is not west of its partner"
    }
    if {[$west_box xMin] < $previous_right} {
        fail "pair $pair is out of the west-to-east order"
    }
    set previous_right [$east_box xMax]
    lappend row_y [$west_box yMin] [$east_box yMin]
    dict set spans $pair [list [um [$west_box xMin]] [um [$east_box xMax]]]
}
if {[llength [lsort -unique $row_y]] > 1} {
    fail "the memories do not stand in one row"
}
set row_bottom [um [lindex $row_y 0]]
set row_top [expr {$row_bottom + 84.0}]
set north_gap [expr {[um [$core yMax]] - $row_top}]
set south_gap [expr {$row_bottom - [um [$core yMin]]}]
if {$north_gap >= $south_gap} {
    fail [format "the row is not nearer the north edge (north band %.1f um, south band %.1f um)" $north_gap $south_gap]
}

# plane-delay groups: upright, under the backs of Bx/Ey (B) and By/Ex (A)
foreach {group left right} {b bx ey a by ex} {
    for {set i 0} {$i < 3} {incr i} {
        set inst [macro_of u_rf_plane_${group}$i]
        if {$inst eq "NULL"} {
            continue
        }
        if {[$inst getOrient] ni {R0 MY}} {
            fail "[$inst getName] is [$inst getOrient], flipped in y"
        }
        set box [$inst getBBox]
        set centre [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        if {$centre < [lindex [dict get $spans $left] 0] || $centre > [lindex [dict get $spans $right] 1]} {
            fail "[$inst getName] is not under the $left and $right pairs"
        }
        if {[um [$box yMax]] > $row_bottom} {
            fail "[$inst getName] is not in the south band"
        }
    }
}

# keep-outs: no cell within the halo of a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[incr intruders] <= 10} {
                fail "[$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
if {$intruders > 10} {
    fail "$intruders cells in all lie in macro keep-outs"
}

# pins: side, and the data slices under their pairs
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
        return {}
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        fail "port $name is not placed"
        return {}
    }
    return [[lindex $pins 0] getBBox]
}
proc side_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set sides {
    {^(cur|fld)_} south
    {^(hin|hout)_} north
    {^p(addr|sel|enable|write|wdata|strb|prot|rdata|ready|slverr)} north
    {^(clk|rst_n|pclk|presetn)$} north
    {^scan_} west
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $name]
    if {$box eq ""} {
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set expected $side
            break
        }
    }
    set actual [side_of $box]
    if {$expected eq "" || $actual ne $expected} {
        if {[incr misplaced] <= 10} {
            fail "port $name is on the $actual edge, expected [expr {$expected eq {} ? {none} : $expected}]"
        }
    }
}
set centre [expr {$die_width / 2}]
foreach {component field current} {ex 0 0 ey 128 128 ez 256 256 bx 384 {} by 512 {} bz 640 {}} {
    lassign [dict get $spans $component] left right
    for {set i 0} {$i < 128} {incr i} {
        set names [list "fld_data\[[expr {$field + $i}]\]"]
        if {$current ne ""} {
            lappend names "cur_data\[[expr {$current + $i}]\]"
        }
        foreach name $names {
            set box [pin_box $name]
            if {$box eq ""} {
                continue
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$x < $left || $x > $right} {
                if {[incr misplaced] <= 10} {
                    fail [format "port %s at x = %.2f um is not under the %s pair" $name $x $component]
                }
            }
        }
    }
}
foreach {name reach} {cur_valid 10 cur_ready 10 fld_valid 10 fld_ready 10 clk 5 rst_n 5 pclk 5 presetn 5} {
    set box [pin_box $name]
    if {$box ne "" && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $centre) > $reach} {
        fail "port $name is more than $reach um from the centre of its edge"
    }
}
if {$misplaced > 10} {
    fail "$misplaced pins in all are misplaced"
}

# routing layers: signal pins and any signal wiring on M1 to M7
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    if {[catch {lmap shape [[$net getWire] getShapes] {[[$shape getTechLayer] getName]}} layers]} {
        fail "the wiring of [$net getName] cannot be read: $layers"
        break
    }
    if {[llength [lsearch -all -inline -regexp $layers {^(M8|M9|Pad)$}]]} {
        incr high_wires
    }
}
if {$high_wires} {
    fail "$high_wires signal nets are wired above M7"
}

# rule (a): the clock rule is in the database with double spacing on M6 and M7
set rule [$block findNonDefaultRule clock_double_spacing]
if {$rule eq "NULL"} {
    fail "no clock rule clock_double_spacing (clock_rules.tcl)"
} else {
    foreach name {M6 M7} {
        set layer [[ord::get_db_tech] findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
            fail "the clock rule does not double the spacing on $name"
        }
    }
}

# supply shapes: rails on M1 and M2, straps on M8 and M9, only via stacks in between
# pdngen stores the landing pads of a stack as short wires, and the grid joins a stack cut under the M8 mesh to the
# nearest whole stack of its column, one or two rails of its net away, by an M7 bridge (power_grid_post.tcl). So a
# shape on M3 to M7 is taken as a strap only when it runs longer than 1.2 um.
proc via_shapes {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $shapes
}
set supply_shapes {}
set stray 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach shape [via_shapes $sbox] {
                    lappend supply_shapes [list [$net getName] {*}$shape]
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            lappend supply_shapes [list [$net getName] $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            set length [expr {max([$sbox xMax] - [$sbox xMin], [$sbox yMax] - [$sbox yMin])}]
            if {$layer ni {M1 M2 M8 M9} && $length > 1.2 * $dbu} {
                if {[incr stray] <= 5} {
                    fail "$layer strap of [$net getName] at [um [$sbox xMin]] [um [$sbox yMin]]"
                }
            }
        }
    }
}
if {$stray > 5} {
    fail "$stray supply straps in all on M3 to M7"
}

# reserved tracks: every fourth track of the kit's own M6 and M7 grids, from the first, each under an obstruction
# across the die, and no supply shape on them
# The tracks go into buckets of 1 um across their width, so each shape is compared with the few tracks near it.
source $::env(YEE_ROOT)/scripts/kit_tracks.tcl
set reserved {}
foreach layer {M6 M7} {
    set tracks [kit_tracks $block $layer]
    if {![llength $tracks]} {
        fail "the kit defines no $layer tracks"
        continue
    }
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    set centres {}
    for {set i 0} {$i < [llength $tracks]} {incr i 4} {
        set centre [lindex $tracks $i]
        dict set centres $centre 0
        for {set bucket [expr {($centre - $half) / $dbu}]} {$bucket <= ($centre + $half) / $dbu} {incr bucket} {
            dict lappend reserved "$layer,$bucket" [list [expr {$centre - $half}] [expr {$centre + $half}]]
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer} {
            continue
        }
        if {$layer eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {$layer eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            continue
        }
        if {[dict exists $centres $centre]} {
            dict set centres $centre 1
        }
    }
    set marked [llength [lsearch -all -exact [dict values $centres] 1]]
    puts [format "%s: %d of the kit's %d tracks reserved, %d of them under an obstruction across the die" $layer \
        [dict size $centres] [llength $tracks] $marked]
    if {$marked < [dict size $centres]} {
        fail "$layer: [expr {[dict size $centres] - $marked}] of the [dict size $centres] reserved kit tracks have no\
            obstruction across the die"
    }
}
set covered 0
foreach shape $supply_shapes {
    lassign $shape net layer x0 y0 x1 y1
    if {$layer ni {M6 M7}} {
        continue
    }
    set low [expr {$layer eq "M6" ? $y0 : $x0}]
    set high [expr {$layer eq "M6" ? $y1 : $x1}]
    set hit 0
    for {set bucket [expr {$low / $dbu}]} {$bucket <= $high / $dbu && !$hit} {incr bucket} {
        if {![dict exists $reserved "$layer,$bucket"]} {
            continue
        }
        foreach track [dict get $reserved "$layer,$bucket"] {
            if {$low < [lindex $track 1] && $high > [lindex $track 0]} {
                set hit 1
                break
            }
        }
    }
    if {$hit && [incr covered] <= 5} {
        fail "$net has a $layer shape on a reserved track at [um $x0] [um $y0]"
    }
}
if {$covered > 5} {
    fail "$covered supply shapes in all lie on reserved tracks"
}

# scan chains
proc clock_root {inst} {
    # follow the clock pin back through buffers, inverters and clock gates to a port
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} { set next [$cell findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}
proc loads_through_buffers {net} {
    # scan inputs and ports reached from a net through buffers and inverters
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[loads_through_buffers [$output getNet]]
            }
        }
    }
    return $found
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        if {[incr plain] <= 5} {
            fail "[$inst getName] is a flop without scan"
        }
    }
}
set chained 0
for {set k 0} {$k < 16} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set next [loads_through_buffers [$scan_in getNet]]
    set length 0
    set roots {}
    set last ""
    while {1} {
        set flop_loads [lsearch -all -inline -index 0 $next flop]
        set port_loads [lsearch -all -inline -index 0 $next port]
        if {[llength $flop_loads] > 1} {
            fail "chain $k forks after [expr {$last eq {} ? {scan_in} : $last}]"
            break
        }
        if {[llength $flop_loads] == 1} {
            set inst [lindex $flop_loads 0 1]
            set name [$inst getName]
            if {![dict exists $flops $name] || [dict get $flops $name]} {
                fail "chain $k reaches $name twice or off the list"
                break
            }
            dict set flops $name 1
            dict set roots [clock_root $inst] 1
            set last $name
            incr length
            set next [loads_through_buffers [[$inst findITerm QN] getNet]]
            continue
        }
        if {[lsearch -exact -index 1 $port_loads "scan_out\[$k\]"] < 0} {
            fail "chain $k does not end on scan_out\[$k\] (after [expr {$last eq {} ? {scan_in} : $last}])"
        }
        break
    }
    incr chained $length
    if {!$length} {
        fail "chain $k holds no flop"
        continue
    }
    set roots [dict keys $roots]
    set expected [expr {$k == 15 ? "pclk" : "clk"}]
    if {$roots ne [list $expected]} {
        fail "chain $k is clocked by [join $roots {, }], expected $expected only"
    }
    if {[string match *first_stage* $last]} {
        fail "chain $k ends on the synchronizer first stage $last"
    }
    puts "scan chain $k: $length flops on $roots"
}
set missing [llength [lsearch -all [dict values $flops] 0]]
if {$missing} {
    fail "$missing scan flops are on no chain"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts [format "check_floorplan: passed (outline %.2f x %.2f um, %d pins, %d scan flops in 16 chains)" \
    $die_width $die_height [llength [$block getBTerms]] $chained]
