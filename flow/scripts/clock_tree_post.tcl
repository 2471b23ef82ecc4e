# Clock tree: memories onto the register tree, timing repair

# Liberty cells found from the masters of the session, cached by name
proc yee_is_buffer {master} {
    global yee_buffer_masters
    set name [$master getName]
    if {![info exists yee_buffer_masters($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set yee_buffer_masters($name) [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    return $yee_buffer_masters($name)
}

# Nets that a buffer of the tree drives, from a root net down through buffers only
proc yee_buffer_tree {root} {
    set nets [list $root]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal] || ![yee_is_buffer [[$iterm getInst] getMaster]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# a clock pin of a register or memory, by its Liberty port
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

proc yee_drives_register {net} {
    foreach iterm [$net getITerms] {
        if {[yee_is_register_clock $iterm]} {
            return 1
        }
    }
    return 0
}

# memories, and clock gates that the builder left off the tree
# Each memory clock pin joins the leaf net of its own clock whose driving buffer is nearest, so that the memory is
# clocked with the registers around it. The builder also dropped a few gate copies from its sinks (3 of 2,990 in
# run 013, which the scan shift check found), and they join their leaf the same way.
set block [ord::get_db_block]
set orphans {}
foreach {gate name} $::yee_gate_clocks {
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
        lappend orphans $iterm $name
    }
}
utl::report "yee_tile: [expr {[llength $orphans] / 2}] clock gates off the tree"
foreach {iterm name} [concat $::yee_macro_clocks $orphans] {
    set root [$block findNet $name]
    set leaves {}
    foreach net [yee_buffer_tree $root] {
        if {$net ne $root && [yee_drives_register $net]} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        utl::error FLW 941 "no leaf of $name for [[$iterm getInst] getName]"
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set box [[$driver getInst] getBBox]
                set bx [expr {([$box xMin] + [$box xMax]) / 2}]
                set by [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    utl::report [format "yee_tile: %s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# every gate and register clock pin on a net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal] && [yee_is_register_clock $iterm]} {
            utl::warn FLW 943 "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr floating
        }
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$inst findITerm CLK] getNet] eq "NULL"} {
        utl::warn FLW 944 "clock gate [$inst getName] has no clock"
        incr floating
    }
}
if {$floating} {
    utl::error FLW 945 "$floating clock pins are not connected"
}

# constraints with the built tree
set ::clock_tree_built 1
source $::env(YEE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair with both corners loaded: slew and load of the copied gates' enables first, then setup, then hold
repair_design_helper
repair_timing_helper
source $::env(YEE_ROOT)/flow/scripts/padding.tcl
detailed_placement
utl::info FLW 961 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
