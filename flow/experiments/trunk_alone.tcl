# Run 024: route only the clock nets of a clock-tree database, to see where the trunk leaves M6 and M7
# Usage: PLATFORM_DIR=... YEE_ROOT=... ODB=4_cts.odb OUT=out.odb PASSAGES=0|1|2 THREADS=4 ITER=3 \
#        openroad -no_init -exit flow/experiments/trunk_alone.tcl
# Every net but the clock nets is removed. Global routing uses the flow's layer ranges and capacity margins, the
# trunk nets get the rule (a) spacing as in detail_route_pre.tcl, and detailed routing runs passes 0 to ITER.
# PASSAGES: 0 leaves the grid alone, 1 and 2 remove stacks in the trunk's M6 guides (trunk_passages.tcl).
set platform $::env(PLATFORM_DIR)
foreach f [glob $platform/lib/NLDM/*_TT_nldm_2*.lib*] {
    if {[string match *SRAM* $f]} { continue }
    read_liberty $f
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# classify clock nets as in detail_route_pre.tcl
proc is_reg_clock {iterm} {
    global rc
    set mterm [$iterm getMTerm]
    set name [[$mterm getMaster] getName]/[$mterm getName]
    if {![info exists rc($name)]} {
        set port [lindex [get_lib_pins -quiet */$name] 0]
        set rc($name) [expr {$port ne "" && [get_property $port is_register_clock]}]
    }
    return $rc($name)
}
set trunk_nets {}
set removed 0
foreach net [$block getNets] {
    set t [$net getSigType]
    if {$t eq "POWER" || $t eq "GROUND"} { continue }
    if {$t ne "CLOCK"} {
        odb::dbNet_destroy $net
        incr removed
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[is_reg_clock $iterm]} { set leaf 1; break }
    }
    if {!$leaf} { lappend trunk_nets [$net getName] }
}
puts "trunk_alone: removed $removed signal nets, [llength $trunk_nets] trunk nets"

set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
global_route -verbose

if {$::env(PASSAGES)} {
    source $::env(YEE_ROOT)/flow/experiments/trunk_passages.tcl
}

foreach n $trunk_nets { assign_ndr -ndr clock_double_spacing -net $n }
detailed_route -droute_end_iter $::env(ITER) -verbose 1 \
    -output_drc $::env(OUT).drc.rpt
write_db $::env(OUT)
