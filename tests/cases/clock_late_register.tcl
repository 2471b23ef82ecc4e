# Bad input for scripts/check_clock.tcl: twelve buffers in front of the clock pin of the register behind cur_ready
# Usage: CHECK_ODB=in.odb BAD_ODB=out.odb openroad -exit tests/cases/clock_late_register.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# back from the port through buffers and inverters to the flop
set net [[$block findBTerm cur_ready] getNet]
set flop NULL
while {$flop eq "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "cur_ready has no register behind it"
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
        set flop $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}

# the buffers stand on the flop, so that the placement estimate adds no wire
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 12} {incr i} {
    set buffer [odb::dbInst_create $block $master clock_case_buffer_$i]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_case_net_$i]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
puts "delayed clock pin [$flop getName]/CLK"

write_db $::env(BAD_ODB)
