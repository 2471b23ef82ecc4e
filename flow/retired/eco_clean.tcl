# Retired: no stage of the flow sources this file. Run 037 (commit 115a664) ran it as the ECO's clean-up stage, and
# release 1.0 (run 036, commit 8040a76) ran its version of that commit; the flow at either commit runs it as
# flow/scripts/eco_clean.tcl. It retries a router stop on DRT-1231 in the same session, where the router counts the
# markers of the first attempt again; from commit 53c4907 on the clean-up runs in flow/scripts/eco_route.tcl, one
# session an attempt. Kept, unchanged below this header, so that run 037 can be read and rebuilt at its commit.
#
# Clean-up passes on the ECO's routing: the detailed router runs again on the routed database from the ECO
#
# The ECO's own routing stops after its pass 1 (config.mk), which routes the nets that the ECO opened and leaves the
# markers that they make with their neighbours. Here the router starts again on the whole routed database. Every net
# now has wires, so its passes 0 to 2, which in this incremental mode route only nets without wires, change nothing;
# from pass 3 on it rips up and reroutes the wires at each marker, as in the stage of detailed routing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]

set summary [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
proc note {line} {
    global summary
    puts $summary $line
    flush $summary
    utl::report "yee_tile: eco clean-up: $line"
}

proc markers {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set input [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
    return $count
}

set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr open
    }
}
if {$open} {
    utl::error FLW 971 "ECO clean-up: $open signal nets without wires on the ECO's database"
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

# The router can stop with DRT-1231 (a pin without an access point), as in the ECO's own routing (eco_repair.tcl):
# the nets of the pins that it names lose their wires, and the router runs again from its pass 0, in which it routes
# them. Any other stop, a third stop, or a stop that names no net fails the stage.
set report $::env(REPORTS_DIR)/5_5_eco_clean_drc.rpt
set route_log $::env(LOG_DIR)/5_5_eco_clean_route.log
for {set attempt 1} {1} {incr attempt} {
    file delete -force $report $route_log
    if {![catch {tee -file $route_log [list detailed_route -output_drc $report \
            -droute_end_iter $::env(YEE_ECO_CLEAN_END_ITERATION) -verbose 1]} message]} {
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
        utl::error FLW 972 "ECO clean-up: detailed routing failed ($message)"
    }
    note "5_5_eco_clean      DRT-1231 on [llength $nets] nets, routed again without their wires ([unroute $block $nets])"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_clean_antennas.log
check_placement
write_db $::env(RESULTS_DIR)/5_5_eco_clean.odb
note "5_5_eco_clean      [markers $report] router markers after pass $::env(YEE_ECO_CLEAN_END_ITERATION)"
close $summary

# extracted parasitics for the timing of both modes (eco_timing.tcl), in this session since the routing is done
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_clean.spef
