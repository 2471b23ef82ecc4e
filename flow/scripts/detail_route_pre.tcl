# Detailed routing: rule (a) spacing on the clock nets above the leaf level

# A clock net that drives no register or memory clock pin directly is above the leaf level, as the global router
# defines it when it keeps those nets on M6 and M7. They get the double-spacing rule only now. Given to the global
# router, the rule made it drop the rule again net by net in congested spots and restart its 30 iterations each time
# (GRT-0273, run 012); the detailed router honours it in full.
proc yee_is_register_clock {iterm} {
    global yee_register_clocks
    set mterm [$iterm getMTerm]
    set name [[$mterm getMaster] getName]/[$mterm getName]
    if {![info exists yee_register_clocks($name)]} {
        set port [lindex [get_lib_pins -quiet */$name] 0]
        set yee_register_clocks($name) [expr {$port ne "" && [get_property $port is_register_clock]}]
    }
    return $yee_register_clocks($name)
}

set trunk 0
set leaf 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[yee_is_register_clock $iterm]} {
            set drives_register 1
            break
        }
    }
    if {$drives_register} {
        incr leaf
        continue
    }
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    incr trunk
}
utl::report "yee_tile: clock rule on $trunk nets above the leaf level, $leaf leaf nets"
if {!$trunk} {
    utl::error FLW 942 "no clock net above the leaf level"
}
