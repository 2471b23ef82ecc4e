# ECO on the routed database: repair with extracted parasitics, incremental routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# The placement estimate falls short of this design's extraction. On run 037's ECO database the extracted wire
# capacitance of the nets that the estimate put at 5 to 10, 10 to 20 and 20 to 40 fF was 1.23, 1.37 and 1.24 times
# the estimate's in sum (7,003, 6,625 and 492 nets), and their resistance about the same. Repair estimates the nets
# that it changes with the platform's signal wire at 1.3 times its capacitance.
set input [open $::env(PLATFORM_DIR)/setRC.tcl]
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} [read $input] line wire_r wire_c]} {
    utl::error FLW 976 "no signal wire in the platform's setRC.tcl"
}
close $input
set_wire_rc -signal -resistance $wire_r -capacitance [expr {1.3 * $wire_c}]
set block [ord::get_db_block]

set summary [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
proc note {line} {
    global summary
    puts $summary $line
    flush $summary
    utl::report "yee_tile: eco: $line"
}

proc figures {name} {
    note [format "%-18s setup %8.1f ps at SS, TNS %8.1f ps, %5d endpoints" $name \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [sta::endpoint_violation_count max]]
    note [format "%-18s hold  %8.1f ps at FF, TNS %8.1f ps, %5d endpoints" $name \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [sta::endpoint_violation_count min]]
    note [format "%-18s %d pins over the slew limit, %d over the capacitance limit" $name \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc read_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc markers {report} {
    if {![file exists $report]} {
        return "no report of"
    }
    set input [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
    return $count
}

# signal nets by the pins they join
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc unroute {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# parasitics and constraints
# Repair estimates the nets that it changes from their placement; without an estimate they would get no wire at all
# (EST-0027). The global router's estimate is not used, because rebuffering from the routed database's guides stopped
# (RSZ-0074) and its incremental update crashed. The SPEF is read before the SDC, whose port budgets ask for the
# clock arrivals, and again after it, since the timer keeps the reduced nets that it made before the output loads.
estimate_parasitics -placement
set before_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_parasitics $before_spef

# Repair sees the flow's view of the functional mode, in which scan_en is free. It times the shift paths of every
# chain at the uncertainties of the shift mode (8 ps on clk, 120 ps on pclk), including the registers behind the
# clock gates, which OpenSTA leaves untimed once scan_en is held at 1.
set ::clock_tree_built 1
source $::env(YEE_SDC)
set_propagated_clock [all_clocks]
read_parasitics $before_spef
set_dont_use $::env(DONT_USE_CELLS)

figures "5_route flow"
note "5_route            [markers $::env(REPORTS_DIR)/5_route_drc.rpt] router markers"

# Fillers come out first, so that new and resized cells find sites next to their old neighbours.
remove_fillers

# The state that a round of repair starts from: each cell's master and place, each net's pins.
proc snapshot {} {
    global block masters places pins_before
    set masters {}
    set places {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
    }
    set pins_before [net_pins $block]
}

# cells that the round added or resized
proc changed_cells {round} {
    global block masters
    set changed {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            dict set changed $name 1
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
            incr resized
        }
    }
    note "$round             $added cells added, $resized resized"
    return $changed
}

# legalization
# Only the added and resized cells move at first, each at most 10 um across and 5 um up or down, so that it stays
# beside the pins it was sized for and the other wires stay valid. Where a cell finds no site within that bound the
# placer stops. We then lift the bound, and as a last resort free the other cells too. Every cell that went beyond
# the bound is listed, the new ones measured from where repair put them. Returns the cells placed or moved.
proc legalize {round changed} {
    global block places
    set limit {10 5}
    set staged {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set staged [$inst getName] [$inst getLocation]
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[catch {detailed_placement -max_displacement $limit} message]} {
        note "legalization       no site within $limit um for some cells ($message), stock bound"
        if {[catch {detailed_placement} message]} {
            note "legalization       no site beside the locked cells ($message), all cells free"
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            detailed_placement
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set micron [$block getDbUnitsPerMicron]
    set far {}
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [dict get $staged $name] x0 y0
        lassign [$inst getLocation] x1 y1
        set dx [expr {abs($x1 - $x0) / double($micron)}]
        set dy [expr {abs($y1 - $y0) / double($micron)}]
        if {$dx > [lindex $limit 0] || $dy > [lindex $limit 1]} {
            lappend far [list $name [[$inst getMaster] getName] $dx $dy]
        }
        if {[dict exists $changed $name] || [$inst getLocation] ne [dict get $places $name]} {
            dict set moved $name 1
        }
    }
    set output [open $::env(REPORTS_DIR)/5_4_eco_moved_$round.rpt w]
    foreach cell [lsort -real -decreasing -index 2 $far] {
        puts $output [format "%-60s %-24s %8.2f %8.2f" {*}$cell]
    }
    close $output
    note "legalization       [dict size $moved] cells placed or moved, [llength $far] of them beyond $limit um"
    return $moved
}

# nets to route again
# A net is routed again when its pins changed (buffers, pin swaps, clones) or when a cell on it was added, resized or
# moved. Its wires are removed, because the detailed router keeps every net that has wires as it stands.
proc changed_nets {moved} {
    global block pins_before
    set dirty {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set dirty $name 1
            continue
        }
        foreach pin $pins {
            if {[dict exists $moved [lindex [split $pin /] 0]]} {
                dict set dirty $name 1
                break
            }
        }
    }
    return $dirty
}

# Parasitics for the next round: the placement estimate for the nets routed again, the extraction for the rest, in
# one SPEF for each corner (spef_drop_nets.py), since a second read_spef replaces the first one's parasitics and a
# net that the SPEF read lacks has no wire at all. Until run 037 the ECO read the extraction without the changed nets
# after its estimate, so that every changed net was timed with its pins' capacitance alone: the second round's figures
# read setup +0.8 ps and hold -29.4 ps, the routed database -72.4 ps and -0.6 ps.
proc changed_parasitics {names} {
    global before_spef
    set list_file $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt
    set output [open $list_file w]
    puts $output [join $names \n]
    close $output
    set estimate $::env(RESULTS_DIR)/5_4_eco_estimate.spef
    foreach corner $::env(CORNERS) {
        file delete -force [file rootname $estimate]_$corner.spef
    }
    estimate_parasitics -placement -spef_file $estimate
    foreach corner $::env(CORNERS) {
        set corner_estimate [file rootname $estimate]_$corner.spef
        if {![file exists $corner_estimate]} {
            utl::error FLW 975 "no placement estimate $corner_estimate"
        }
        set merged $::env(RESULTS_DIR)/5_4_eco_kept_$corner.spef
        exec python3 $::env(YEE_ROOT)/flow/scripts/spef_drop_nets.py $before_spef $list_file $corner_estimate $merged \
            >@ stdout
        read_spef -corner $corner $merged
    }
}

# Guides of the changed nets: one box over the net's cells and ports, two gcells wider on each side, on every routing
# layer, with via guides between neighbouring layers and down to the pins on M1, in place of their old guides.
# The incremental global router, which routed these nets until run 033, sees every other net's guides as demand and
# took its changed nets round the whole row: on run 033 it gave 465 of 3,356 changed nets more than twice their half
# perimeter plus 20 um of guides, among them hout_ready's input buffer net (117 um across, 548 um of guides) and a
# clock leaf net (9.3 um across, 449 um). The detailed router followed them: 129 um of wire became 378 um, 13 um
# became 275 um, and setup at SS went from -166.8 ps before the ECO to -464.0 ps after it. Within a box a changed
# net can only run as far as its pins are apart; the detailed router finds its tracks there among the routed nets.
# A clock net above the leaf level keeps its guides on M6 and M7 (rule (a)).
proc box_guides {names} {
    global block
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set gcell [lindex [$grid getGridPatternX 0] 2]
    set die [$block getDieArea]
    set bottom [$tech findRoutingLayer 1]
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [[$iterm getInst] getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        if {[llength $boxes] < 2} {
            continue
        }
        set x0 [[lindex $boxes 0] xMin]
        set y0 [[lindex $boxes 0] yMin]
        set x1 [[lindex $boxes 0] xMax]
        set y1 [[lindex $boxes 0] yMax]
        foreach box $boxes {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set x0 [expr {max([$die xMin], ($x0 / $gcell - 2) * $gcell)}]
        set y0 [expr {max([$die yMin], ($y0 / $gcell - 2) * $gcell)}]
        set x1 [expr {min([$die xMax], ($x1 / $gcell + 3) * $gcell)}]
        set y1 [expr {min([$die yMax], ($y1 / $gcell + 3) * $gcell)}]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $bottom [$tech findRoutingLayer 2] $rect 0
        for {set level 2} {$level <= $top} {incr level} {
            set layer [$tech findRoutingLayer $level]
            odb::dbGuide_create $net $layer $layer $rect 0
            if {$level < $top} {
                odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$level + 1}]] $rect 0
            }
        }
        incr count
    }
    note "routing            box guides on $count changed nets, M1 to $::env(MAX_ROUTING_LAYER)"
}

# repair
# rule (b) for the legalization after repair
source $::env(YEE_ROOT)/flow/scripts/padding.tcl
snapshot
repair_design -verbose
# Setup is repaired by sizing, pin swaps and cloning. Rebuffering stops on the routed database's guides (RSZ-0074),
# and buffer removal crashed the resizer in its slew estimate.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# hold endpoints that the repair leaves
# Repair can give up on the scan inputs of the APB chain, whose hold uncertainty is 120 ps (RSZ-0064): after the tree
# it left them with three buffers each and 60 to 70 ps short. In run 037's second round it left 37 memory inputs at
# up to -29.4 ps, the worst of them u_ram_auxz1's wd_in[33], which sign-off then read at -0.6 ps. Each endpoint still
# under the margin gets buffers right in front of its pin, one at a time, while its setup slack stays above 50 ps,
# about two buffers at SS. The endpoints are listed first, because the timer's paths do not outlive a change to the
# netlist. Buffer names carry the round, so that the second round's do not repeat the first's.
proc hold_buffers {round} {
    set hold_margin $::env(HOLD_SLACK_MARGIN)
    set short {}
    foreach path [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend short [get_property $path endpoint]
    }
    set delayed 0
    foreach pin $short {
        for {set count 0} {$count < 12} {incr count} {
            if {[get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < 50} {
                break
            }
            incr delayed
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold_${round}_$delayed \
                -net_name eco_hold_net_${round}_$delayed
        }
    }
    note [format "%-18s %d buffers in front of %d hold endpoints that repair_timing left" $round $delayed \
        [llength $short]]
    return $delayed
}
hold_buffers round1

set moved [legalize round1 [changed_cells round1]]
set all_moved $moved
set dirty [changed_nets $moved]
set unrouted [unroute $block [dict keys $dirty]]
note "routing            [dict size $dirty] nets changed ($unrouted had wires)"

# second round after legalization
# Repair sized the first round's nets where it put their cells; legalization then moved some of them, up to 10 um.
# A second round repairs setup and hold on the placement estimate of every changed net, with the extraction for the
# rest, and the nets that it changes are routed again. It sizes and swaps pins only, and adds hold buffers:
# repair_design and rebuffering stopped here on guides from the routed database (RSZ-0074). A repair that stops keeps
# what it changed, and the stage goes on.
changed_parasitics [dict keys $dirty]
figures "round1 placed"
snapshot
foreach {kind margin} [list -setup $::env(SETUP_SLACK_MARGIN) -hold $::env(HOLD_SLACK_MARGIN)] {
    set options [list $kind ${kind}_margin $margin -verbose]
    if {$kind eq "-setup"} {
        lappend options -skip_buffering -skip_buffer_removal
    }
    if {[catch {repair_timing {*}$options} message]} {
        note "round2             repair_timing $kind stopped: $message"
    }
}
hold_buffers round2
set moved [legalize round2 [changed_cells round2]]
set all_moved [dict merge $all_moved $moved]
set dirty2 [changed_nets $moved]
set unrouted [unroute $block [dict keys $dirty2]]
note "routing            [dict size $dirty2] nets changed ($unrouted had wires)"
set dirty [dict merge $dirty $dirty2]
changed_parasitics [dict keys $dirty]
figures "round2 placed"

# hold after legalization
# repair_timing reads some hold endpoints as met that the estimate of the legalized cells then puts under the margin:
# after both rounds of run 037 and of run 038's first try, u_ram_auxz1's wd_in[33] was at -0.6 ps and eleven other
# memory inputs under 10 ps. Those endpoints get their buffers on this estimate, and one more legalization.
snapshot
if {[hold_buffers round3]} {
    set moved [legalize round3 [changed_cells round3]]
    set all_moved [dict merge $all_moved $moved]
    set dirty3 [changed_nets $moved]
    set unrouted [unroute $block [dict keys $dirty3]]
    note "routing            [dict size $dirty3] nets changed ($unrouted had wires)"
    set dirty [dict merge $dirty $dirty3]
    changed_parasitics [dict keys $dirty]
    figures "round3 placed"
}

# memory pins beside the ECO's cells
# Run 038's clean-up stopped twice on DRT-1231 at u_ram_ey1's rd_out[100] and then rd_out[101], pins whose nets the ECO
# had left routed; three buffers of the ECO's first round stood 1.25 um from them. Pin access had found an access
# point on every memory pin in that session (its log: no macro pin without one), and rd_out[100], unrouted for the
# second attempt, was routed in it. So each routed net on a memory pin within 3 um of a cell that the ECO added,
# resized or moved is routed again with the changed nets.
proc memory_pin_nets {cells} {
    global block
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories $inst
        }
    }
    set nets {}
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        foreach memory $memories {
            set outline [$memory getBBox]
            if {[$outline xMax] < $x0 || [$outline xMin] > $x1 || [$outline yMax] < $y0 || [$outline yMin] > $y1} {
                continue
            }
            foreach iterm [$memory getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                    continue
                }
                set pin [$iterm getBBox]
                if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} {
                    continue
                }
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}
set beside [memory_pin_nets [dict keys $all_moved]]
set unrouted [unroute $block $beside]
foreach name $beside {
    dict set dirty $name 1
}
note "routing            [llength $beside] nets on memory pins within 3 um of the ECO's cells ($unrouted had wires)"
box_guides [dict keys $dirty]

set open 0
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr open
    if {![llength [$net getGuides]]} {
        incr unguided
    }
}
note "routing            $open nets to route, $unguided without guides"
if {[env_var_equals YEE_ECO_STUDY 1]} {
    note "study              stops before detailed routing"
    close $summary
    exit
}

# The database with its changed nets open and their guides; eco_route.tcl routes it in a session of its own.
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
close $summary
