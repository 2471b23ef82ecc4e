# Pins by data flow, from the macro positions

# Each component's field slice, and for E its current slice, goes on the south edge under that component's pair,
# field and current bit by bit. Handshakes sit at the centre of their edge, halo and APB around the clocks at the
# north centre, except the halo-out data, which sit over the logic that drives them, east of the centre. Scan is on
# the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set centre [expr {$die_right / 2}]

set vertical_offset 0.012
set vertical_pitch 0.048
set horizontal_offset 0.012
set horizontal_pitch 0.048

proc on_track {value offset pitch} {
    return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

proc bits {name high {low 0}} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# names in order west to east (or south to north), placed on a track every step from start
proc place_row {names edge start step} {
    upvar vertical_offset vertical_offset vertical_pitch vertical_pitch
    upvar horizontal_offset horizontal_offset horizontal_pitch horizontal_pitch
    upvar die_top die_top
    set position $start
    foreach name $names {
        switch $edge {
            south {
                set location [list [on_track $position $vertical_offset $vertical_pitch] 0]
                set layer M5
            }
            north {
                set location [list [on_track $position $vertical_offset $vertical_pitch] $die_top]
                set layer M5
            }
            west {
                set location [list 0 [on_track $position $horizontal_offset $horizontal_pitch]]
                set layer M4
            }
        }
        set size [expr {$edge eq "west" ? {0.240 0.024} : {0.024 0.240}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc pair_span {wrapper_west wrapper_east} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach wrapper [list $wrapper_west $wrapper_east] {
        set names [lmap inst [$block getInsts] {$inst getName}]
        set found [lsearch -all -inline -regexp $names "^${wrapper}\[./\]u_macro\$"]
        lappend boxes [[$block findInst [lindex $found 0]] getBBox]
    }
    return [list [expr {double([[lindex $boxes 0] xMin]) / $dbu}] [expr {double([[lindex $boxes 1] xMax]) / $dbu}]]
}

# south: field and current slices under their pairs
set slices {
    ex {fld_data 0 cur_data 0}
    ey {fld_data 128 cur_data 128}
    ez {fld_data 256 cur_data 256}
    bx {fld_data 384}
    by {fld_data 512}
    bz {fld_data 640}
}
foreach {component ports} $slices {
    lassign [pair_span u_ram_${component}0 u_ram_${component}1] left right
    set names {}
    for {set i 0} {$i < 128} {incr i} {
        foreach {port base} $ports {
            lappend names "$port\[[expr {$base + $i}]\]"
        }
    }
    set step [expr {($right - $left) / [llength $names]}]
    place_row $names south [expr {$left + $step / 2}] $step
}
set handshakes {cur_valid cur_ready fld_valid fld_ready}
set step [expr {4 * $vertical_pitch}]
place_row $handshakes south [expr {$centre - 1.5 * $step}] $step

# north: clocks and resets at the centre, halo in and APB requests to the west, APB responses and halo out to the east
# The halo and APB pins are spread at six tracks a pin, so that their wiring fans out along the north band instead of
# crowding the centre, where global routing overflowed at four.
set step [expr {6 * $vertical_pitch}]
set middle {clk rst_n pclk presetn}
set west [concat [bits hin_data 255] [bits hin_face 2] hin_valid [bits hin_ready 5] \
    [bits paddr 11] psel penable pwrite [bits pwdata 31] [bits pstrb 3] [bits pprot 2]]
set east [concat [bits prdata 31] pready pslverr hout_valid hout_ready [bits hout_face 2]]
place_row $middle north [expr {$centre - 1.5 * $step}] $step
place_row [lreverse $west] north [expr {$centre - 3.5 * $step}] [expr {-$step}]
place_row $east north [expr {$centre + 3.5 * $step}] $step

# The halo-out data follow their port multiplexers, which sit with the halo-out queues that the lanes fill along the
# row: each 64-bit slice is centred over its multiplexers as placed in run 031 (x in um), where the pins at x = 290
# to 364 um left their port buffers 77 um away on average and 190 um at most. Run 034 measures 7.6 and 41 um.
set hout_slice_centres {0 420 1 486 2 334 3 365}
foreach {slice centre_x} $hout_slice_centres {
    place_row [bits hout_data [expr {64 * $slice + 63}] [expr {64 * $slice}]] north \
        [expr {$centre_x - 31.5 * $step}] $step
}

# west: scan, in and out of each chain side by side
set scan [list scan_en]
for {set i 0} {$i < 16} {incr i} {
    lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
set step [expr {8 * $horizontal_pitch}]
place_row $scan west [expr {$die_top / 2 - $step * ([llength $scan] - 1) / 2}] $step

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::warn FLW 920 "pin [$bterm getName] is not placed"
        incr unplaced
    }
}
if {$unplaced} {
    utl::error FLW 921 "$unplaced pins are not placed"
}
