# Global routing: repair with the global router's parasitics

# The flow's own repair at this stage is off (SKIP_INCREMENTAL_REPAIR), since its hold pass resized about one cell a
# second over thousands of scan endpoints (run 013). Slew, capacitance, setup and hold are repaired here. Without
# this step the routed wires met cells sized for the placement estimate (run 014: 3,903 pins over the slew limit and
# -448 ps at SS in sign-off).
source $::env(YEE_ROOT)/flow/scripts/padding.tcl

proc report_stage {name} {
    estimate_parasitics -global_routing
    set report [file join $::env(REPORTS_DIR) grt_electrical_$name.rpt]
    report_check_types -max_slew -max_capacitance -violators > $report
    set input [open $report]
    set violators [regexp -all {\(VIOLATED\)} [read $input]]
    close $input
    puts [format "yee_tile: %s: setup %.1f ps, tns %.1f ns at SS, hold %.1f ps at FF, %d slew and capacitance violators" \
        $name [worst_slack -max -corner slow] [expr {[total_negative_slack -max -corner slow] / 1000.0}] \
        [worst_slack -min -corner fast] $violators]
}

# Legalization is asked to move each cell at most the given distance (um), so that a repair buffer stays beside the
# pins it was sized for. The placer still takes a few cells further (run 015 routed again from its tree: 11 repair
# buffers up to 18.9 um), and where a cell finds no site at all it stops, so we legalize again with its stock bound.
# Every cell that went beyond our bound is listed.
proc legalize {name} {
    set limit {10 5}
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }

    if {[catch {detailed_placement -max_displacement $limit} message]} {
        puts "yee_tile: $name: no site within $limit um for some cells ($message), legalizing with the stock bound"
        detailed_placement
    }
    check_placement -verbose

    set micron [$block getDbUnitsPerMicron]
    set moved {}
    foreach inst [$block getInsts] {
        set name_inst [$inst getName]
        if {![dict exists $before $name_inst]} {
            continue
        }
        lassign [dict get $before $name_inst] x0 y0
        lassign [$inst getLocation] x1 y1
        set dx [expr {abs($x1 - $x0) / double($micron)}]
        set dy [expr {abs($y1 - $y0) / double($micron)}]
        if {$dx > [lindex $limit 0] || $dy > [lindex $limit 1]} {
            lappend moved [list $name_inst [[$inst getMaster] getName] $dx $dy]
        }
    }
    set report [open [file join $::env(REPORTS_DIR) grt_moved_$name.rpt] w]
    foreach cell [lsort -real -decreasing -index 2 $moved] {
        puts $report [format "%-60s %-24s %8.2f %8.2f" {*}$cell]
    }
    close $report
    puts "yee_tile: $name: [llength $moved] cells moved beyond $limit um"
}

# rule (a) in the guides
# Run 022 found the five top trunk nets on M2 to M5 after the first global route's congestion iterations. Each trunk
# net with a guide over 3 um on M2 to M5 is counted after the first routing and after each round of repair.
proc trunk_guides {name} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set nets 0
    set low 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![regexp {^clock_(tree|root)} [$net getName]]} {
            continue
        }
        incr nets
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getName] in {M2 M3 M4 M5} && max([$box dx], [$box dy]) > 3 * $micron} {
                incr low
                break
            }
        }
    }
    puts "yee_tile: $name: $low of $nets trunk nets with a guide over 3 um on M2 to M5"
}

report_stage before
trunk_guides before

# Two rounds of repair. The incremental router takes detours through congested regions, so a net that repair
# sized for a straight wire can come back several times longer (run 015: a 110 um enable net routed over 500 um
# of guides, 400 ps). The second round repairs against the routes of the first.
# Nets routed again after repair get the same layer choice as the first routing, which weighs the resistance of
# critical nets (ENABLE_RESISTANCE_AWARE). In run 021, whose rounds routed without it, setup went from -37.1 ps to
# -75.1 ps in the first round.
set resistance_aware {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
    set resistance_aware -resistance_aware
}
foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design_helper
    repair_timing_helper -setup
    global_route -start_incremental
    legalize round$round
    global_route -end_incremental {*}$resistance_aware \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_repair$round.rpt
    report_stage round$round
    trunk_guides round$round
}

# hold on the guides
# The tree stage repaired hold on the placement estimate. On the routed and extracted database of run 025, 2,595
# endpoints were under the margin at FF, and the ECO's 1,003 hold buffers changed 4,245 routed nets, whose detours
# cost setup. Here the buffers go in before detailed routing, which routes them with every other net.
proc hold_short {margin} {
    set count 0
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        incr count
    }
    return $count
}

estimate_parasitics -global_routing
set hold_margin $::env(HOLD_SLACK_MARGIN)
puts "yee_tile: hold: [hold_short $hold_margin] endpoints under the $hold_margin ps margin before repair"
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper -hold

# endpoints that repair_timing leaves
# Repair gives up on the scan inputs of the APB chain, whose hold uncertainty is 120 ps (RSZ-0064). Each endpoint
# still under the margin gets buffers in front of its pin, one at a time, while its setup slack stays above 50 ps.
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
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name grt_hold_$delayed \
            -net_name grt_hold_net_$delayed
    }
}
puts "yee_tile: hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before - $delayed}] cells from repair,\
    $delayed buffers in front of [llength $short] endpoints that it left"
global_route -start_incremental
legalize hold
global_route -end_incremental {*}$resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
report_stage hold
trunk_guides hold
puts "yee_tile: hold: [hold_short $hold_margin] endpoints under the $hold_margin ps margin after repair"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {cap slew} -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
