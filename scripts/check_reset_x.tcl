# Four-state Icarus run of the database's gate netlist: control outputs known from the first cycle after reset
# Usage: CHECK_ODB=6_final.odb CHECK_WORK=folder openroad -exit scripts/check_reset_x.tcl

foreach name {CHECK_ODB CHECK_WORK PLATFORM_DIR YEE_ROOT} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        puts "check_reset_x: cannot run"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL no database $::env(CHECK_ODB)"
    puts "check_reset_x: cannot run"
    exit 1
}
source $::env(YEE_ROOT)/scripts/sim_netlist.tcl

read_db $::env(CHECK_ODB)
set work $::env(CHECK_WORK)
if {[catch {write_simulation_netlist $work} files]} {
    puts "FAIL the netlist or its cell models could not be written: $files"
    puts "check_reset_x: cannot run"
    exit 1
}

# compile and run
set bench $::env(YEE_ROOT)/scripts/check_reset_x_tb.sv
if {[catch {exec iverilog -g2012 -o $work/reset_x.vvp -s check_reset_x_tb $bench {*}$files \
        > $work/compile.log 2>@1} message]} {
    puts "FAIL Icarus did not compile the netlist (see $work/compile.log)"
    puts [exec tail -5 $work/compile.log]
    puts "check_reset_x: cannot run"
    exit 1
}
set status [catch {exec timeout 900 vvp -n $work/reset_x.vvp > $work/run.log 2>@1} message]

# The bench prints one line for each output and RESULT with the count of outputs that were ever unknown.
set log [open $work/run.log]
set lines [split [read $log] "\n"]
close $log
set result ""
set failures 0
foreach line $lines {
    if {[regexp {^RESULT (\d+)$} $line -> result]} {
        continue
    }
    if {[regexp {^(FAIL |\S+ +(known|unknown) )} $line]} {
        puts $line
        if {[string match "FAIL *" $line]} {
            incr failures
        }
    }
}
if {$status || $result eq ""} {
    puts "FAIL the simulation ended without a result (see $work/run.log)"
    puts "check_reset_x: cannot run"
    exit 1
}
if {$failures || $result != 0} {
    puts "check_reset_x: [expr {max($failures, $result)}] failures"
    exit 1
}
puts "check_reset_x: passed (gate netlist of [file tail $::env(CHECK_ODB)], Icarus four-state)"
