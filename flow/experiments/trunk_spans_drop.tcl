# The platform's drop analysis with the stacks that trunk_spans.tcl removed (its OUT.stacks)
# Usage: PLATFORM_DIR=... YEE_ROOT=... ODB=5_1_grt.odb SDC=5_1_grt.sdc STACKS=out.odb.stacks|none SECOND=0|1 \
#        openroad -no_init -exit flow/experiments/trunk_spans_drop.tcl
# As with trunk_drop.tcl, only the difference between two runs means something.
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
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing

if {[info exists ::env(SECOND)] && $::env(SECOND)} {
    source $::env(YEE_ROOT)/flow/experiments/trunk_spans_second.tcl
}

if {$::env(STACKS) ne "none"} {
    set spans_removed {}
    set listing [open $::env(STACKS)]
    foreach line [split [read -nonewline $listing] "\n"] {
        lappend spans_removed $line
    }
    close $listing
    source $::env(YEE_ROOT)/flow/experiments/trunk_spans_remove.tcl
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net
}
