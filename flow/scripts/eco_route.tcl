# Detailed routing of the ECO's database in a session of its own: the ECO's routing and the clean-up passes
#
# YEE_ROUTE_IN      database to route, in the results folder
# YEE_ROUTE_STAGE   stage name: 5_4_eco or 5_5_eco_clean; the routed database, its router report and its SPEF get it
# YEE_ROUTE_END_VAR configuration variable that gives the router's last pass
# YEE_ROUTE_FILL    1: filler cells and supply connections after routing (the ECO took the fillers out)
# YEE_ROUTE_ATTEMPT 1, 2 or 3
#
# The router can stop with DRT-1231 (a pin without an access point) on a net that the repair did not touch, next to a
# cell that moved in beside it. The nets of the pins that it names, and of the pins beside them, then lose their
# wires, the database is written as <stage>_retry<attempt>.odb, and the session ends; the next attempt routes that
# database in a new session (flow.mk).
# A second detailed_route in one session counts the first one's markers again: run 037's clean-up counted 2,871
# markers on the ECO's database in its first attempt and 5,745 on the same wires, less one net, in its second, and run
# 031's ECO left 12,515, 25,032 and 37,534 markers after its first three attempts. Any other stop, a stop in the third
# attempt, or a stop that names no net fails the stage.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(YEE_ROUTE_STAGE)
set attempt $::env(YEE_ROUTE_ATTEMPT)
set end $::env($::env(YEE_ROUTE_END_VAR))
read_db $::env(RESULTS_DIR)/$::env(YEE_ROUTE_IN)
set block [ord::get_db_block]

set summary [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
proc note {line} {
    global summary stage
    puts $summary [format "%-18s %s" $stage $line]
    flush $summary
    utl::report "yee_tile: $stage: $line"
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

proc pin_neighbours {block inst iterm} {
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    set pin [$iterm getBBox]
    set nets {}
    foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            set box [$other getBBox]
            if {[$box xMax] < [$pin xMin] - $reach || [$box xMin] > [$pin xMax] + $reach ||
                    [$box yMax] < [$pin yMin] - $reach || [$box yMin] > [$pin yMax] + $reach} {
                continue
            }
        }
        lappend nets [$net getName]
    }
    return $nets
}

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
if {$unguided} {
    utl::error FLW 973 "$stage: $unguided of $open nets to route have no guides"
}
note "attempt $attempt on $::env(YEE_ROUTE_IN): $open nets to route, to pass $end"

set report $::env(REPORTS_DIR)/${stage}_drc.rpt
set route_log $::env(LOG_DIR)/${stage}_route$attempt.log
file delete -force $report $route_log
if {[catch {tee -file $route_log [list detailed_route -output_drc $report -droute_end_iter $end \
        -verbose 1]} message]} {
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
        if {$iterm eq "NULL"} {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
        # The pins beside it lose their wires too: on a memory those within 5 um (run 038's clean-up stopped on
        # rd_out[100], and with that net unrouted on rd_out[101]), on a standard cell all of the cell's pins.
        lappend nets {*}[pin_neighbours $block $inst $iterm]
    }
    if {$attempt >= 3 || ![llength $nets]} {
        utl::error FLW 974 "$stage: detailed routing failed in attempt $attempt ($message)"
    }
    set nets [lsort -unique $nets]
    set unrouted [unroute $block $nets]
    write_db $::env(RESULTS_DIR)/${stage}_retry$attempt.odb
    note "DRT-1231 on [expr {[llength $pins] / 2}] pins: [llength $nets] nets on them and beside them,\
        $unrouted of them had wires; routed again in a new session"
    close $summary
    exit
}
check_antennas -report_file $::env(REPORTS_DIR)/${stage}_antennas.log
if {$::env(YEE_ROUTE_FILL)} {
    filler_placement $::env(FILL_CELLS)
    global_connect
}
check_placement
write_db $::env(RESULTS_DIR)/$stage.odb
note "[markers $report] router markers after pass $end of attempt $attempt"
close $summary

# Extracted parasitics for the timing of both modes (eco_timing.tcl), in this session since the routing is done.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
