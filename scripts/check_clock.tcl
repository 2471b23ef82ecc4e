# Clock skew and insertion delay at the registers' and the macros' clock pins, at the slow, typical and fast corners
# Usage: CHECK_ODB=4_cts.odb CHECK_WORK=folder openroad -exit scripts/check_clock.tcl

foreach name {CHECK_ODB CHECK_WORK PLATFORM_DIR YEE_ROOT} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        puts "check_clock: cannot run"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "FAIL no database $::env(CHECK_ODB)"
    puts "check_clock: cannot run"
    exit 1
}

# One session a corner, run side by side, each with one corner's Liberty loaded.
if {![info exists ::env(CHECK_CORNER)]} {
    set script [file normalize [info script]]
    set corners {slow typical fast}
    file mkdir $::env(CHECK_WORK)
    foreach corner $corners {
        set pipes($corner) [open "|env CHECK_CORNER=$corner openroad -no_init -no_splash -exit $script 2>@1" r]
    }
    set failures 0
    set missing {}
    foreach corner $corners {
        set output [read $pipes($corner)]
        set status [catch {close $pipes($corner)}]
        set log [open $::env(CHECK_WORK)/$corner.log w]
        puts -nonewline $log $output
        close $log
        set done 0
        foreach line [split $output "\n"] {
            if {[regexp {^(FAIL |corner |  )} $line]} {
                puts $line
            }
            if {[string match "FAIL *" $line]} {
                incr failures
            }
            if {[string match "corner $corner measured*" $line]} {
                set done 1
            }
        }
        if {!$done} {
            lappend missing $corner
        }
    }
    if {[llength $missing]} {
        puts "FAIL no result at the [join $missing {, }] corner (see $::env(CHECK_WORK))"
        puts "check_clock: cannot run"
        exit 1
    }
    if {$failures} {
        puts "check_clock: $failures failures"
        exit 1
    }
    puts "check_clock: passed (clk skew at most 80 ps and insertion at most 350 ps at [join $corners {, }])"
    exit 0
}

# libraries of the corner
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set library $::env(PLATFORM_DIR)/lib/NLDM
# the releases that the platform's configuration names
foreach flavour {L R SL} {
    foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set found [glob -nocomplain $library/asap7sc7p5t_${kind}_${flavour}VT_${process}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            puts "FAIL expected one $kind ${flavour}VT $process Liberty file, found [llength $found]"
            exit 1
        }
        read_liberty [lindex $found 0]
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The memories have a typical view only, which serves at every corner. Their figures are estimates.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
foreach name [dict keys $macro_masters] {
    read_liberty $library/$name.lib
}

# A tree leaves only buffers, inverters and clock gates on the port's own net.
set clock_net [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
    }
}
if {$direct && $corner eq "slow"} {
    puts "FAIL $direct clock pins hang on the clk port net itself: the database has no clock tree"
}

# parasitics: extracted when the clock is routed, else estimated from the placement
if {[$clock_net getWire] ne "NULL"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(CHECK_WORK)/$corner.spef
    read_spef $::env(CHECK_WORK)/$corner.spef
    set parasitics "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# functional constraints with the tree built
# The derates come off, so that the arrivals are those of the nominal tree at this corner.
unset -nocomplain ::env(YEE_FLOW)
set ::clock_tree_built 1
read_sdc $::env(YEE_ROOT)/flow/constraints/yee_tile_func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# late arrivals of the rising edge, counted from the edge at the clock's source (the port's driving cell included)
proc arrival_ps {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {1e12 * [$path arrival]}]
}

proc macro_clock_pins {clock macro_cells} {
    set pins {}
    foreach name $macro_cells {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $name" *]] {
            if {![get_property $pin is_clock]} {
                continue
            }
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path ne "NULL" && [regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc statistics {arrivals} {
    set values [lmap item $arrivals {lindex $item 0}]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $minimum $maximum $mean [expr {$maximum - $minimum}]]
}

set macro_cells [dict keys $macro_masters]
puts "corner $corner: Liberty $process, memories typical, parasitics $parasitics"
foreach {clock skew_limit insertion_limit} {clk 80 350 pclk {} {}} {
    set registers {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} {
            continue
        }
        set arrival [arrival_ps $pin]
        if {$arrival eq ""} {
            incr unclocked
            continue
        }
        lappend registers [list $arrival [get_full_name $pin]]
    }
    set macros {}
    foreach pin [macro_clock_pins $clock $macro_cells] {
        lappend macros [list [arrival_ps $pin] [get_full_name $pin]]
    }
    if {$unclocked} {
        puts "FAIL $corner $clock: $unclocked register clock pins have no arrival"
    }
    if {![llength $registers]} {
        puts "FAIL $corner $clock: no register clock pins"
        continue
    }

    lassign [statistics $registers] minimum maximum mean spread
    puts [format "  %-4s %5d registers: insertion min %.1f, max %.1f, mean %.1f ps, skew %.1f ps" \
        $clock [llength $registers] $minimum $maximum $mean $spread]
    set all $registers
    if {[llength $macros]} {
        lassign [statistics $macros] minimum maximum mean spread
        puts [format "  %-4s %5d macro pins: insertion min %.1f, max %.1f, mean %.1f ps (estimate)" \
            $clock [llength $macros] $minimum $maximum $mean]
        lappend all {*}$macros
    }
    lassign [statistics $all] minimum maximum mean spread
    puts [format "  %-4s all sinks: insertion min %.1f, max %.1f, mean %.1f ps, skew %.1f ps" \
        $clock $minimum $maximum $mean $spread]
    set sorted [lsort -real -index 0 $all]
    foreach item [lrange $sorted 0 2] {
        puts [format "  %-4s earliest %7.1f ps  %s" $clock {*}$item]
    }
    foreach item [lreverse [lrange $sorted end-2 end]] {
        puts [format "  %-4s latest   %7.1f ps  %s" $clock {*}$item]
    }

    if {$skew_limit eq ""} {
        continue
    }
    if {$spread > $skew_limit} {
        puts [format "FAIL %s %s skew %.1f ps, limit %d ps" $corner $clock $spread $skew_limit]
    }
    if {$maximum > $insertion_limit} {
        puts [format "FAIL %s %s insertion %.1f ps, limit %d ps" $corner $clock $maximum $insertion_limit]
    }
}
puts "corner $corner measured"
