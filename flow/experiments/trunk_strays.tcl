# Run 024: trunk segments on M2 to M5 more than 1 um from the net's pins, by layer and by distance to the nearest
# M6 stack pad (VIA56). Usage: ODB=routed.odb openroad -no_init -exit flow/experiments/trunk_strays.tcl
# It writes each segment to ODB.strays. The rule report (scripts/check_rules.tcl) is the check; this only sorts.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pads {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox getTechVia] ne "NULL" && [[$sbox getTechVia] getName] eq "VIA56"} {
                lassign [$sbox getViaXY] x y
                dict lappend pads [expr {$x / 2000}] [list $x $y]
            }
        }
    }
}
proc padist {x0 y0 x1 y1} {
    set best 1e12
    set bx0 [expr {$x0 / 2000 - 1}]; set bx1 [expr {$x1 / 2000 + 1}]
    for {set b $bx0} {$b <= $bx1} {incr b} {
        if {![dict exists $::pads $b]} continue
        foreach p [dict get $::pads $b] {
            lassign $p px py
            set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
            set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
            set d [expr {max($dx, $dy)}]
            if {$d < $best} { set best $d }
        }
    }
    return $best
}
set hist {}
set n 0
set out [open $::env(ODB).strays w]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set pins {}
    foreach it [$net getITerms] { lappend pins [[$it getInst] getBBox] }
    set it [odb::dbWirePathItr]; set path [odb::dbWirePath]; set ps [odb::dbWirePathShape]
    $it begin $wire
    while {[$it getNextPath $path]} {
        while {[$it getNextShape $ps]} {
            set shape [$ps cget -shape]
            if {[$shape isVia]} { continue }
            set l [[$shape getTechLayer] getName]
            if {$l ni {M2 M3 M4 M5}} { continue }
            set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
            set near 0
            foreach b $pins {
                set dx [expr {max(0, max([$b xMin] - $x1, $x0 - [$b xMax]))}]
                set dy [expr {max(0, max([$b yMin] - $y1, $y0 - [$b yMax]))}]
                if {max($dx,$dy) <= $dbu} { set near 1; break }
            }
            if {$near} continue
            incr n
            set d [padist $x0 $y0 $x1 $y1]
            set k [expr {$d < 0.2*$dbu ? "<0.2" : ($d < 1*$dbu ? "<1" : ">=1")}]
            dict incr hist "$l $k"
            puts $out "[$net getName] $l [expr {$x0/double($dbu)}] [expr {$y0/double($dbu)}] [expr {$x1/double($dbu)}] [expr {$y1/double($dbu)}] [expr {$d/double($dbu)}]"
        }
    }
}
close $out
puts "strays: $n"
foreach k [lsort [dict keys $hist]] { puts "  $k [dict get $hist $k]" }
