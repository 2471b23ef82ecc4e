# ECO on the routed database: repair with extracted parasitics, incremental routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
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

# guides against the pins' bounding box
# A net whose guides run more than twice its half perimeter plus 20 um counts as a detour; each is listed with its
# figures. The guide length is the sum of the long sides of its boxes, so a via box adds a little.
proc detours {round names} {
    global block
    set micron [$block getDbUnitsPerMicron]
    set rows {}
    set total 0.0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($micron)}]
        set length 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
        set length [expr {$length / double($micron)}]
        set total [expr {$total + $length}]
        if {$length > 2 * $span + 20} {
            lappend rows [list $name [llength $xs] $span $length]
        }
    }
    set output [open $::env(REPORTS_DIR)/5_4_eco_detours_$round.rpt w]
    foreach row [lsort -real -decreasing -index 3 $rows] {
        puts $output [format "%-60s %4d pins %8.1f um span %8.1f um of guides" {*}$row]
    }
    close $output
    note [format "guides             %d changed nets, %.0f um of guides, %d detours" [llength $names] $total \
        [llength $rows]]
}

# Parasitics for the next round: the global router's estimate for the nets routed again, the extraction for the rest.
proc guide_parasitics {names} {
    global before_spef
    set list_file $::env(RESULTS_DIR)/5_4_eco_changed_nets.txt
    set output [open $list_file w]
    puts $output [join $names \n]
    close $output
    set kept_spef $::env(RESULTS_DIR)/5_4_eco_kept.spef
    exec python3 $::env(YEE_ROOT)/flow/scripts/spef_drop_nets.py $before_spef $list_file $kept_spef >@ stdout
    estimate_parasitics -global_routing
    read_parasitics $kept_spef
}

# repair
# The global router watches every change from here on and routes the changed nets again at the end. Its settings are
# not kept in the database, so the layer ranges and capacities of global routing are set again.
# Its capacity on M2 to M5 is left whole here. The margin of global routing reserves room for pin access among nets
# that have no wires yet; here every other net is routed, and its guides already fill that margin. On run 023's routed
# database, with the margin, the incremental router finished with congestion and gave the 1,390 changed nets 132.6 mm
# of guides, 259 of them over 200 um (a 21 um net got 471 um); the global router's estimate then read setup at -344.9
# ps at SS. Without the margin: no congestion, 74.7 mm, 37 over 200 um, -82.6 ps (run 026).
source $::env(YEE_ROOT)/flow/scripts/global_route_pre.tcl
set_global_routing_layer_adjustment M2-M5 0.0
set resistance_aware {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    set resistance_aware -resistance_aware
}

snapshot
global_route -start_incremental -allow_congestion
repair_design -verbose
# Setup is repaired by sizing, pin swaps and cloning. Rebuffering stops on the routed database's guides (RSZ-0074),
# and buffer removal crashed the resizer in its slew estimate.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# hold endpoints that the repair leaves
# Repair can give up on the scan inputs of the APB chain, whose hold uncertainty is 120 ps (RSZ-0064): after the tree
# it left them with three buffers each and 60 to 70 ps short. Each endpoint still under the margin gets buffers right
# in front of its pin, one at a time, while its setup slack stays above 50 ps, about two buffers at SS. The endpoints
# are listed first, because the timer's paths do not outlive a change to the netlist.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set short {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
    lappend short [get_property $path endpoint]
}
set delayed 0
foreach pin $short {
    for {set count 0} {$count < 12} {incr count} {
        if {[get_property $pin slack_min] >= $hold_margin || [get_property $pin slack_max] < 50} {
            break
        }
        incr delayed
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold_$delayed \
            -net_name eco_hold_net_$delayed
    }
}
note "repair             $delayed buffers in front of hold endpoints that repair_timing left"

set moved [legalize round1 [changed_cells round1]]
set dirty [changed_nets $moved]
set unrouted [unroute $block [dict keys $dirty]]
global_route -end_incremental -allow_congestion {*}$resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
note "routing            [dict size $dirty] nets changed ($unrouted had wires)"
detours round1 [dict keys $dirty]

# second round against the new guides
# Repair sized the first round's nets for straight wires. The incremental router still takes some of them round
# congestion (run 026: a hold buffer's net on the APB address, 44.6 fF), so a second round repairs setup and hold
# against their guides and the nets that it changes are routed again. It sizes and swaps pins only, and adds hold
# buffers: repair_design and rebuffering stop here (RSZ-0074, a net whose guides from the routed database reach one
# of its two pins). A repair that stops keeps what it changed, and the stage goes on.
guide_parasitics [dict keys $dirty]
figures "round1 guides"
snapshot
global_route -start_incremental -allow_congestion
foreach {kind margin} [list -setup $::env(SETUP_SLACK_MARGIN) -hold $::env(HOLD_SLACK_MARGIN)] {
    set options [list $kind ${kind}_margin $margin -verbose]
    if {$kind eq "-setup"} {
        lappend options -skip_buffering -skip_buffer_removal
    }
    if {[catch {repair_timing {*}$options} message]} {
        note "round2             repair_timing $kind stopped: $message"
    }
}
set moved [legalize round2 [changed_cells round2]]
set dirty2 [changed_nets $moved]
set unrouted [unroute $block [dict keys $dirty2]]
global_route -end_incremental -allow_congestion {*}$resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
note "routing            [dict size $dirty2] nets changed ($unrouted had wires)"
set dirty [dict merge $dirty $dirty2]
detours round2 [dict keys $dirty]
guide_parasitics [dict keys $dirty]
figures "round2 guides"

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

# detailed routing
# The router can stop with DRT-1231 (a pin without an access point) on a net that the repair did not touch, next to a
# cell that moved in beside it. Those nets lose their wires as well, and the router runs again.
set route_log $::env(LOG_DIR)/5_4_eco_route.log
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(YEE_ECO_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    set input [open $route_log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $input]]
    close $input
    set nets {}
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    if {$attempt == 3 || ![llength $nets]} {
        utl::error FLW 970 "ECO detailed routing failed ($message)"
    }
    note "routing            DRT-1231 on [llength $nets] nets, routed again without their wires ([unroute $block $nets])"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
note "5_4_eco            [markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt] router markers"

# extracted parasitics of the new routing, for this view and the timing of both modes
set after_spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $after_spef
read_parasitics $after_spef
figures "5_4_eco flow"
close $summary
