# Share of SLVT standard cells in a database
# Usage: CHECK_ODB=6_final.odb openroad -exit scripts/check_vt.tcl

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL CHECK_ODB is not set or names no file"
    puts "check_vt: cannot run"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps, fillers and decaps have no signal pin and carry no logic, and in this kit they come in LVT or RVT only, so
# counting them would dilute the share. They are left out. Tie cells drive logic inputs and are counted.
set counts {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set physical 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict set unknown [$master getName] 1
        continue
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] \
        + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {[dict size $unknown]} {
    puts "FAIL masters of no known threshold voltage: [join [dict keys $unknown] {, }]"
    puts "check_vt: cannot run"
    exit 1
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {!$cells} {
    puts "FAIL the database holds no standard cells"
    puts "check_vt: cannot run"
    exit 1
}
puts [format "%d standard cells counted, %d taps, fillers and decaps left out" $cells $physical]
puts [format "%-5s %7s %7s %10s %7s" Vt cells share "area um2" share]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts [format "%-5s %7d %6.1f%% %10.1f %6.1f%%" $name [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
        [expr {100.0 * [dict get $areas $flavour] / $area}]]
}

# the limit counts cells, not area
set limit 32.0
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    puts [format "FAIL SLVT on %.1f%% of standard cells, limit %.0f%%" $share $limit]
    puts "check_vt: 1 failures"
    exit 1
}
puts [format "check_vt: passed (SLVT on %.1f%% of %d standard cells, limit %.0f%%)" $share $cells $limit]
