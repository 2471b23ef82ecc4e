# The flow's hooks around detailed routing, run on the clock trunk alone or as a plan on the whole design
# Usage: PLATFORM_DIR=... YEE_ROOT=... ODB=4_cts.odb OUT=out.odb REPORTS_DIR=folder THREADS=4 ITER=3 ALONE=0|1 \
#        ROUTE=0|1 openroad -no_init -exit flow/experiments/trunk_hooks_alone.tcl
# ALONE=1 keeps only the clock nets of ODB and routes them globally with the flow's layer ranges and margins, as runs
# 029 and 032 did. ALONE=0 keeps every net and the guides already in ODB (5_1_grt.odb) and is meant with ROUTE=0.
# ROUTE=1 runs detailed routing passes 0 to ITER between detail_route_pre.tcl and detail_route_post.tcl of YEE_ROOT
# and checks both supplies again. OUT is written either way. The YEE_TRUNK settings are the flow's unless set.
# STEER=1 adds the obstructions described below for the route only.
set platform $::env(PLATFORM_DIR)
foreach f [glob $platform/lib/NLDM/*_TT_nldm_2*.lib*] {
    if {[string match *SRAM* $f]} {
        continue
    }
    read_liberty $f
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(ODB)
set_thread_count $::env(THREADS)

foreach {name value} {YEE_TRUNK_STACKS_KEPT 1 YEE_TRUNK_KEEPOUTS 1 YEE_TRUNK_COLUMNS 1 YEE_TRUNK_SIDESTEP 1
        YEE_TRUNK_ROWS 0} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
file mkdir $::env(REPORTS_DIR)

# clock nets only
if {$::env(ALONE)} {
    set block [ord::get_db_block]
    set removed_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK}} {
            odb::dbNet_destroy $net
            incr removed_nets
        }
    }
    puts "trunk_hooks_alone: $removed_nets signal nets removed"
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2-M5 0.10
    set_global_routing_layer_adjustment M6-M7 0.0
    global_route -verbose
}

# ORFS sources a hook inside a procedure
proc hook {path} {
    source $path
}
set start [clock seconds]
hook $::env(YEE_ROOT)/flow/scripts/detail_route_pre.tcl
puts "trunk_hooks_alone: hook before routing in [expr {[clock seconds] - $start}] s"
if {!$::env(ROUTE)} {
    write_db $::env(OUT)
    exit
}

# STEER=1: each piece's band also gets an M6 obstruction of wire width on every other legal track that no piece
# takes there, over the piece's length, so that the router has only the planned track in that row. Removed again
# after routing. Not in the flow.
set steering {}
if {[info exists ::env(STEER)] && $::env(STEER)} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set half [expr {[$m6 getWidth] / 2}]
    set plan [open $::env(REPORTS_DIR)/5_2_route_trunk_plan.txt]
    while {[gets $plan line] >= 0} {
        foreach piece [lindex $line 6] {
            lassign $piece x0 x1 band0 band1 t
            if {$t eq ""} {
                continue
            }
            foreach other $::tracks {
                if {$other < $band0 || $other >= $band1 || $other == $t} {
                    continue
                }
                set taken 0
                foreach item $::placed {
                    lassign $item ox0 ox1 ot
                    if {$ot == $other && $ox0 < $x1 && $ox1 > $x0} {
                        set taken 1
                        break
                    }
                }
                if {!$taken} {
                    lappend steering [odb::dbObstruction_create $block $m6 $x0 [expr {$other - $half}] $x1 \
                        [expr {$other + $half}]]
                }
            }
        }
    }
    close $plan
    puts "trunk_hooks_alone: [llength $steering] M6 obstructions on the unplanned legal tracks"
}

set start [clock seconds]
detailed_route -droute_end_iter $::env(ITER) -verbose 1 -output_drc $::env(OUT).drc.rpt
puts "trunk_hooks_alone: detailed routing in [expr {[clock seconds] - $start}] s"
foreach obstruction $steering {
    odb::dbObstruction_destroy $obstruction
}
hook $::env(YEE_ROOT)/flow/scripts/detail_route_post.tcl

# supplies after routing
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        puts "trunk_hooks_alone: $net_name not connected: $message"
    } else {
        puts "trunk_hooks_alone: $net_name connected"
    }
}
write_db $::env(OUT)
