# Rule (c): one track in four on M6 and M7 kept free for the chip

# Every fourth track of the kit's own grid, from the first, becomes a routing obstruction of wire width over the whole
# die, so that the routers never use it and the abstract marks it. M7 is reserved before pdngen, which then keeps its
# stacks off those tracks. M6 is reserved after pdngen, and power_grid_post.tcl steps the stacks' M6 pads off them.
proc yee_reserve_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set die [$block getDieArea]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set half [expr {[$layer getWidth] / 2}]
    set reserved {}
    for {set i 0} {$i < [llength $tracks]} {incr i 4} {
        set centre [lindex $tracks $i]
        if {$horizontal} {
            odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half}] [$die xMax] \
                [expr {$centre + $half}]
        } else {
            odb::dbObstruction_create $block $layer [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] \
                [$die yMax]
        }
        lappend reserved $centre
    }
    utl::report "yee_tile: reserved [llength $reserved] of [llength $tracks] $layer_name tracks"
    return $reserved
}
