# Whether each planned trunk piece can be routed on its track at double spacing: the track keeps double spacing from
# the reserved tracks of the kit's grid, and no M6 pad is left in the piece's reach on it.
# Usage: PLATFORM_DIR=... YEE_ROOT=... ODB=database after the hook PLAN=5_2_route_trunk_plan.txt \
#        openroad -no_init -exit flow/experiments/trunk_plan_check.tcl
# Prints the pieces by track index modulo 4 (0 is reserved) and fails when a piece lies on a track too close to a
# reserved one or has a pad left in its reach.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
source $::env(YEE_ROOT)/scripts/kit_tracks.tcl

set grid [kit_tracks $block M6]
set first [lindex $grid 0]
set pitch [expr {[lindex $grid 1] - $first}]
set half [expr {[$m6 getWidth] / 2}]
set clearance [expr {$half + 2 * [$m6 getSpacing] + $half}]

# pads as in detail_route_pre.tcl: 96 nm across, 91 nm along
set across [expr {round(0.096 * $dbu)}]
set along [expr {round(0.091 * $dbu)}]
set pads {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getTechVia] ne "NULL" && [[$sbox getTechVia] getName] eq "VIA56"} {
                lassign [$sbox getViaXY] x y
                dict lappend pads [expr {$x / $dbu}] [list $x $y]
            }
        }
    }
}

set by_index {}
set illegal 0
set blocked 0
set pieces 0
set without 0
set listing [open $::env(PLAN)]
while {[gets $listing line] >= 0} {
    set name [lindex $line 0]
    foreach piece [lindex $line 6] {
        lassign $piece x0 x1 band0 band1 t
        incr pieces
        if {$t eq ""} {
            incr without
            continue
        }
        set index [expr {($t - $first) / $pitch}]
        dict incr by_index [expr {$index % 4}]
        set nearest [expr {min(($t - $first) % ($pitch * 4), $pitch * 4 - ($t - $first) % ($pitch * 4))}]
        if {($t - $first) % $pitch || $nearest < $clearance} {
            if {[incr illegal] <= 5} {
                puts "illegal track: $name piece $x0 to $x1 on y = $t, [expr {$nearest}] from a reserved track"
            }
        }
        for {set b [expr {($x0 - $along) / $dbu}]} {$b <= ($x1 + $along) / $dbu} {incr b} {
            if {![dict exists $pads $b]} {
                continue
            }
            foreach pad [dict get $pads $b] {
                lassign $pad x y
                if {$x > $x0 - $along && $x < $x1 + $along && abs($y - $t) < $across} {
                    if {[incr blocked] <= 5} {
                        puts "pad in reach: $name piece $x0 to $x1 on y = $t, pad at ($x, $y)"
                    }
                }
            }
        }
    }
}
close $listing

set summary {}
foreach index [lsort -integer [dict keys $by_index]] {
    lappend summary "$index: [dict get $by_index $index]"
}
puts "trunk_plan_check: $pieces pieces, $without without a track, by track index modulo 4 [join $summary {, }]"
puts "trunk_plan_check: $illegal on a track closer than [expr {$clearance}] to a reserved one, $blocked pads in reach"
if {$illegal || $blocked} {
    puts "trunk_plan_check: FAIL"
    exit 1
}
puts "trunk_plan_check: passed"
