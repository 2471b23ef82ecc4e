# Track centres of one layer on the installed kit's own grid (dbu), from the kit's make_tracks.tcl, for the tracks
# whose wire lies wholly inside the die.
# The reserved tracks of rule (c) are every fourth of them from the first. Returns an empty list when the kit defines
# no grid for the layer.
proc kit_tracks {block layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set definition ""
    set tracks_file [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]
    foreach line [split [read $tracks_file] "\n"] {
        if {[regexp {^\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
                $line -> name x_offset x_pitch y_offset y_pitch] && $name eq $layer_name} {
            set definition [list $x_offset $x_pitch $y_offset $y_pitch]
        }
    }
    close $tracks_file
    if {$definition eq ""} {
        return {}
    }
    lassign $definition x_offset x_pitch y_offset y_pitch
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set position [expr {[$die yMin] + round($y_offset * $dbu)}]
        set pitch [expr {round($y_pitch * $dbu)}]
        set last [$die yMax]
    } else {
        set position [expr {[$die xMin] + round($x_offset * $dbu)}]
        set pitch [expr {round($x_pitch * $dbu)}]
        set last [$die xMax]
    }
    set half [expr {[$layer getWidth] / 2}]
    set tracks {}
    for {} {$position + $half <= $last} {incr position $pitch} {
        lappend tracks $position
    }
    return $tracks
}
