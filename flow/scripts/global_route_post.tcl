# Global routing: repair with the global router's parasitics

# The flow's own repair at this stage is off (SKIP_INCREMENTAL_REPAIR), since its hold pass resized about one cell a
# second over thousands of scan endpoints (run 013). Slew, capacitance, setup and hold are repaired here. Without
# this step the routed wires met cells sized for the placement estimate (run 014: 3,903 pins over the slew limit and
# -448 ps at SS in sign-off).
source $::env(YEE_ROOT)/flow/scripts/padding.tcl

# wire capacitance of the estimate
# With the platform's layer capacitances the global router's estimate read setup -4.3 ps at SS on run 038's
# global-route database, while the extraction of the same netlist after detailed routing read -113.7 ps (run 038's
# ECO report). The same estimate with each routing layer at 1.3 times the platform's capacitance read -114.9 ps; the
# ECO measured that factor on run 037's extraction (eco_repair.tcl). Repair here sees the layers so.
set input [open $::env(PLATFORM_DIR)/setRC.tcl]
set layers [regexp -all -inline -line {^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)$} [read $input]]
close $input
if {![llength $layers]} {
    utl::error FLW 977 "no routing layer in the platform's setRC.tcl"
}
foreach {line layer resistance capacitance} $layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.3 * $capacitance}]
}
puts "yee_tile: estimate: [expr {[llength $layers] / 4}] routing layers at 1.3 times the platform's capacitance"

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
# The incremental router can stop with GRT-0183 (heap underflow in its 3D maze search), which the installed
# OpenROAD treats as fatal: run 041's first try stopped so after the hold round, on net _000935_. The whole design is
# then routed again with the stage's own arguments.
proc end_incremental {name resistance_aware} {
    set report $::env(REPORTS_DIR)/congestion_$name.rpt
    if {[catch {global_route -end_incremental {*}$resistance_aware -congestion_report_file $report} message]} {
        if {![string match *GRT-0183* $message]} {
            error $message
        }
        puts "yee_tile: $name: the incremental global route stopped ($message), the whole design is routed again"
        global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS) {*}$resistance_aware
    }
}

foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_design_helper
    repair_timing_helper -setup
    global_route -start_incremental
    legalize round$round
    end_incremental repair$round $resistance_aware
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
end_incremental hold $resistance_aware
report_stage hold
trunk_guides hold
puts "yee_tile: hold: [hold_short $hold_margin] endpoints under the $hold_margin ps margin after repair"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {cap slew} -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
