# Gate netlist of the loaded database and the cell models to simulate it

# The cells are written by Yosys from the kit's typical Liberty. Liberty gives the clock gates as a state table, which
# Yosys does not read, so a clock gate takes its model from sim/ where there is one, and else the latch and AND
# written below.
proc write_simulation_netlist {folder} {
    set block [ord::get_db_block]
    file mkdir $folder

    # A net that shares its name with an instance makes the netlist illegal Verilog, and placement.tcl names its
    # fanout buffers after their output nets. Such nets are renamed in this session only.
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            set new_name ${name}_net
            while {[$block findNet $new_name] ne "NULL"} {
                append new_name _
            }
            $net rename $new_name
            incr renamed
        }
    }
    if {$renamed} {
        puts "netlist: $renamed nets renamed that shared their name with an instance"
    }
    write_verilog $folder/netlist.v

    set flavours {}
    set physical {}
    set gates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            dict set physical $name 1
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
            error "no cell model for $name"
        }
        dict set flavours $flavour 1
        if {[string match ICG* $name]} {
            dict set gates $name 1
        }
    }

    set sim $::env(YEE_ROOT)/sim
    set models [list $sim/fakeram_256x128.v $sim/fakeregfile_32x46.v]
    set output [open $folder/physical.v w]
    foreach name [dict keys $physical] {
        puts $output "module $name;\nendmodule\n"
    }
    foreach name [dict keys $gates] {
        if {[file exists $sim/$name.v]} {
            lappend models $sim/$name.v
            continue
        }
        puts $output "module $name (GCLK, ENA, SE, CLK);"
        puts $output "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latch;\n"
        puts $output "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch = ENA | SE;\n"
        puts $output "  assign GCLK = CLK & enable_latch;\nendmodule\n"
    }
    close $output

    set library $::env(PLATFORM_DIR)/lib/NLDM
    set script [open $folder/cells.ys w]
    foreach flavour [dict keys $flavours] {
        foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set found [glob -nocomplain $library/asap7sc7p5t_${kind}_${flavour}VT_TT_nldm_${release}.lib*]
            if {[llength $found] != 1} {
                error "expected one $kind ${flavour}VT typical Liberty file in $library, found [llength $found]"
            }
            puts $script "read_liberty -ignore_miss_func [lindex $found 0]"
        }
    }
    puts $script "write_verilog -noattr $folder/cells.v"
    close $script
    exec yosys -q -l $folder/cells.log -s $folder/cells.ys 2>@1

    return [concat [list $folder/netlist.v $folder/cells.v $folder/physical.v] $models]
}
