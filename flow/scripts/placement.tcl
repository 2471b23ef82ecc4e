# After global placement: scan chains, then trees for the largest nets

source $::env(YEE_ROOT)/flow/scripts/scan_stitch.tcl

# high-fanout trees
# scan_en reaches every scan flop and clock gate, and a few selects reach thousands of pins. repair_design buffers
# such nets very slowly, and the mapper's own buffering was a chain. We build the two lower levels of each tree by
# location instead: a buffer for each group of at most 24 pins inside a 24 um bin, and a buffer for each bin over
# its group buffers. repair_design then sees nets of a few hundred pins at most. Clock nets are left to the tree.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set bin_size [expr {24 * [$block getDbUnitsPerMicron]}]

proc centre_of {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc tree_buffer {block master name input location} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    return $net
}

set large {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 200} {
        continue
    }
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock 1
            break
        }
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {!$clock && [llength $loads] > 200} {
        lappend large $net $loads
    }
}

set trees 0
set buffers 0
foreach {net loads} $large {
    incr trees
    set bins {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend bins "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [list $x $y $iterm]
    }
    set bin_count 0
    dict for {key points} $bins {
        set name "fanout_${trees}_bin_[incr bin_count]"
        set bin_net [tree_buffer $block $buffer_master $name $net [centre_of $points]]
        incr buffers
        set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
        for {set i 0} {$i < [llength $points]} {incr i 24} {
            set group [lrange $points $i [expr {$i + 23}]]
            set group_net [tree_buffer $block $buffer_master "${name}_group_[expr {$i / 24}]" $bin_net \
                [centre_of $group]]
            incr buffers
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $group_net
            }
        }
    }
    utl::report "yee_tile: tree for [$net getName], [llength $loads] pins in $bin_count bins"
}
utl::report "yee_tile: $buffers buffers in $trees high-fanout trees"

# supplies of the new buffers
global_connect
