# The flow's hooks around detailed routing, run on the clock trunk alone or as a plan on the whole design
# Usage: PLATFORM_DIR=... YEE_ROOT=... ODB=4_cts.odb OUT=out.odb REPORTS_DIR=folder THREADS=4 ITER=3 ALONE=0|1 \
#        ROUTE=0|1 openroad -no_init -exit flow/experiments/trunk_hooks_alone.tcl
# ALONE=1 keeps only the clock nets of ODB and routes them globally with the flow's layer ranges and margins, as runs
# 029 and 032 did. ALONE=0 keeps every net and the guides already in ODB (5_1_grt.odb) and is meant with ROUTE=0.
# ROUTE=1 runs detailed routing passes 0 to ITER between detail_route_pre.tcl and detail_route_post.tcl of YEE_ROOT
# and checks both supplies again. OUT is written either way. The YEE_TRUNK settings are the flow's unless set.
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

set start [clock seconds]
detailed_route -droute_end_iter $::env(ITER) -verbose 1 -output_drc $::env(OUT).drc.rpt
puts "trunk_hooks_alone: detailed routing in [expr {[clock seconds] - $start}] s"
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
