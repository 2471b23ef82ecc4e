# Run 024: the drop estimate of the platform's analysis on a global-route database, with or without the stacks
# that trunk_passages.tcl removes. Usage: PLATFORM_DIR=... YEE_ROOT=... ODB=5_1_grt.odb SDC=5_1_grt.sdc
# PASSAGES=0|1|2 openroad -no_init -exit flow/experiments/trunk_drop.tcl
# Only the difference between two runs means something: sign-off computes the drop with its own values.
set platform $::env(PLATFORM_DIR)
foreach f [glob $platform/lib/NLDM/*_TT_nldm_2*.lib*] {
    if {[string match *SRAM* $f]} { continue }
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
if {$::env(PASSAGES)} {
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
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set leaf 0
        foreach iterm [$net getITerms] { if {[is_reg_clock $iterm]} { set leaf 1; break } }
        if {!$leaf} { lappend trunk_nets [$net getName] }
    }
    source $::env(YEE_ROOT)/flow/experiments/trunk_passages.tcl
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net
}
