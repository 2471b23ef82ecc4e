# Macro row and plane-delay groups

# One row of nine facing pairs, west to east. In each pair the west macro is mirrored (MY) so that both pin edges
# face the channel between them, and neighbouring pairs stand back to back.
set pairs {
    {u_ram_auxz0 u_ram_auxz1}
    {u_ram_bx0 u_ram_bx1}
    {u_ram_ey0 u_ram_ey1}
    {u_ram_ez0 u_ram_ez1}
    {u_ram_halo_e u_ram_halo_b}
    {u_ram_bz0 u_ram_bz1}
    {u_ram_by0 u_ram_by1}
    {u_ram_ex0 u_ram_ex1}
    {u_ram_auxy0 u_ram_auxy1}
}

# Plane-delay groups go in the south band under the backs of two pairs: group B between Bx and Ey, group A between
# By and Ex.
set groups {
    {u_rf_plane_b0 u_rf_plane_b1 u_rf_plane_b2} 1
    {u_rf_plane_a0 u_rf_plane_a1 u_rf_plane_a2} 6
}

proc find_macro {wrapper} {
    set found [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }] "^${wrapper}\[./\]u_macro\$"]
    if {[llength $found] != 1} {
        utl::error FLW 910 "macro of $wrapper: found [llength $found]"
    }
    return [lindex $found 0]
}

proc micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_right [micron [$core xMax]]
set core_top [micron [$core yMax]]

set first [[[$block findInst [find_macro [lindex $pairs 0 0]]] getMaster] getWidth]
set ram_width [micron $first]
set ram_height [micron [[[$block findInst [find_macro [lindex $pairs 0 0]]] getMaster] getHeight]]
set channel $::env(YEE_PAIR_CHANNEL)
set pair_width [expr {2 * $ram_width + $channel}]
set row_width [expr {[llength $pairs] * $pair_width}]
set spare [expr {$core_right - $core_left - $row_width}]
if {$spare < 0} {
    utl::error FLW 911 "macro row of [format %.2f $row_width] um does not fit the core"
}

# row nearer the north edge
set row_left [expr {$core_left + $spare / 2}]
set row_bottom [expr {$core_top - $::env(YEE_NORTH_BAND) - $ram_height}]

set x $row_left
foreach pair $pairs {
    lassign $pair west east
    place_macro -macro_name [find_macro $west] -location [list $x $row_bottom] -orientation MY
    place_macro -macro_name [find_macro $east] -location [list [expr {$x + $ram_width + $channel}] $row_bottom] \
        -orientation R0
    set x [expr {$x + $pair_width}]
}

# plane-delay groups, pins to the west, a pin-access channel between neighbours
# Each file is centred on a VSS and VDD pair of the core's M9 straps, which then cross its middle, and the files
# stand YEE_REGFILE_STRAPS strap pitches apart. That leaves channels of about 15 um that hold a strap pair of their
# own, so the rails there have stacks to reach.
set strap_pitch $::env(YEE_STRAP_PITCH)
set file_pitch [expr {$::env(YEE_REGFILE_STRAPS) * $strap_pitch}]
set pair_centre [expr {[micron [$core xMin]] + $::env(YEE_STRAP_OFFSET) + 0.128}]
foreach {group pair_index} $groups {
    set names [lmap wrapper $group {find_macro $wrapper}]
    set master [[$block findInst [lindex $names 0]] getMaster]
    set width [micron [$master getWidth]]
    set height [micron [$master getHeight]]
    set boundary [expr {$row_left + ($pair_index + 1) * $pair_width}]
    set first [expr {$boundary - $file_pitch}]
    set middle [expr {$pair_centre + round(($first - $pair_centre) / $strap_pitch) * $strap_pitch}]
    set y [expr {$row_bottom - 2 * $::env(MACRO_ROWS_HALO_Y) - $height}]
    foreach name $names {
        place_macro -macro_name $name -location [list [expr {$middle - $width / 2}] $y] -orientation R0
        set middle [expr {$middle + $file_pitch}]
    }
}
