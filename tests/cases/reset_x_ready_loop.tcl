# Bad input for scripts/check_reset_x.tcl: the register behind cur_ready loses its reset, its D taken from its own QN
# Usage: CHECK_ODB=in.odb BAD_ODB=out.odb openroad -exit tests/cases/reset_x_ready_loop.tcl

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

set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm QN] getNet]
puts "[$flop getName]: D now on its own QN"

write_db $::env(BAD_ODB)
