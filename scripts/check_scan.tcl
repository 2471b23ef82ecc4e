# Scan shift simulation through the 16 chains of a database's gate netlist (Icarus)
# Usage: CHECK_ODB=6_final.odb CHECK_WORK=folder openroad -exit scripts/check_scan.tcl

foreach name {CHECK_ODB CHECK_WORK PLATFORM_DIR YEE_ROOT} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        puts "check_scan: cannot run"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL no database $::env(CHECK_ODB)"
    puts "check_scan: cannot run"
    exit 1
}
source $::env(YEE_ROOT)/scripts/sim_netlist.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# chains from the database
# From a net we follow buffers and inverters (counting the inverters) to the SI pins and output ports it reaches.
# A chain that reaches two SI pins at once, or a cell of another kind, cannot be traced.
proc scan_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^(INV|CKINV)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                set flip [regexp {^(INV|CKINV)} $master]
                lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set plusargs {}
set traced 0
set trace_failures 0
for {set k 0} {$k < 16} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL no net on scan_in\[$k\]"
        incr trace_failures
        continue
    }
    set loads [scan_loads [$port getNet] 0]
    set length 0
    set inversions 0
    while {1} {
        set flops [lsearch -all -inline -index 0 $loads flop]
        if {[llength $flops] > 1} {
            puts "FAIL chain $k forks into [llength $flops] SI pins after $length flops"
            incr trace_failures
            break
        }
        if {[llength $flops] == 1} {
            lassign [lindex $flops 0] kind inst inverted
            incr length
            # SDFH has only QN, so every stage inverts
            set inversions [expr {$inversions + $inverted + 1}]
            if {$length > $scan_flops} {
                puts "FAIL chain $k runs in a loop"
                incr trace_failures
                break
            }
            set loads [scan_loads [[$inst findITerm QN] getNet] 0]
            continue
        }
        set ports [lsearch -all -inline -index 0 $loads port]
        set end [lsearch -exact -inline -index 1 $ports "scan_out\[$k\]"]
        if {$end eq ""} {
            puts "FAIL chain $k ends after $length flops without reaching scan_out\[$k\]"
            incr trace_failures
            break
        }
        set inversions [expr {$inversions + [lindex $end 2]}]
        lappend plusargs +length$k=$length +invert$k=[expr {$inversions % 2}]
        incr traced $length
        break
    }
}
if {$trace_failures} {
    puts "check_scan: cannot run, [expr {$trace_failures}] chains could not be traced"
    exit 1
}
puts "traced 16 chains holding $traced of $scan_flops scan flops"
if {$traced != $scan_flops} {
    puts "FAIL [expr {$scan_flops - $traced}] scan flops lie on no chain"
}

# netlist, compile and run
set work $::env(CHECK_WORK)
if {[catch {write_simulation_netlist $work} files]} {
    puts "FAIL the netlist or its cell models could not be written: $files"
    puts "check_scan: cannot run"
    exit 1
}
# Icarus keeps four states, so a register whose clock pin floats shifts unknowns into its chain, where two-state
# Verilator gave a random-looking pattern.
set bench $::env(YEE_ROOT)/scripts/check_scan_tb.sv
if {[catch {exec timeout 1200 iverilog -g2012 -o $work/scan.vvp -s check_scan_tb $bench {*}$files \
        > $work/compile.log 2>@1} message]} {
    puts "FAIL Icarus did not build the netlist (see $work/compile.log)"
    puts [exec tail -5 $work/compile.log]
    puts "check_scan: cannot run"
    exit 1
}
set status [catch {exec timeout 1800 vvp -n $work/scan.vvp {*}$plusargs > $work/run.log 2>@1} message]

set log [open $work/run.log]
set lines [split [read $log] "\n"]
close $log
set result ""
set failures 0
foreach line $lines {
    if {[regexp {^RESULT (\d+)$} $line -> result]} {
        continue
    }
    if {[regexp {^(FAIL |chain )} $line]} {
        puts $line
        if {[string match "FAIL *" $line]} {
            incr failures
        }
    }
}
if {$status || $result eq ""} {
    puts "FAIL the simulation ended without a result (see $work/run.log)"
    puts "check_scan: cannot run"
    exit 1
}
if {$traced != $scan_flops} {
    incr failures
}
if {$failures || $result != 0} {
    puts "check_scan: [expr {max($failures, $result)}] failures"
    exit 1
}
puts "check_scan: passed (16 chains, $traced flops, gate netlist of [file tail $::env(CHECK_ODB)])"
