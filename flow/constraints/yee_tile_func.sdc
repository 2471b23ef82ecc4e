# yee_tile functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# core clock, 1.1 GHz
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 120 [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories come with a typical view only, so their arcs get 10% instead of 5%.
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# neighbour's driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan off
# The flow sets YEE_FLOW and leaves scan_en free, so that shift paths get hold repair as well.
if {![info exists ::env(YEE_FLOW)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port budgets, counted from the registers' mean clock arrival
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# current in and fields out (particle engine)
set engine_inputs [get_ports {cur_data[*] cur_valid fld_ready}]
set engine_outputs [get_ports {cur_ready fld_data[*] fld_valid}]
set_input_delay {*}$core_clock -max 360 $engine_inputs
set_input_delay {*}$core_clock -min 0 $engine_inputs
set_output_delay {*}$core_clock -max 360 $engine_outputs
set_output_delay {*}$core_clock -min 0 $engine_outputs

# halo in and out (router)
set halo_inputs [get_ports {hin_data[*] hin_face[*] hin_valid hout_ready}]
set halo_outputs [get_ports {hin_ready[*] hout_data[*] hout_face[*] hout_valid}]
set_input_delay {*}$core_clock -max 450 $halo_inputs
set_input_delay {*}$core_clock -min 0 $halo_inputs
set_output_delay {*}$core_clock -max 450 $halo_outputs
set_output_delay {*}$core_clock -min 0 $halo_outputs

# APB4
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan, 40% of the period of the chain's clock
# Chain 15 holds the pclk flops, chains 0 to 14 the clk flops. scan_en reaches both domains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_scan_delay [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core_clock -max $core_scan_delay [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_clock -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_clock -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set apb_scan_delay [expr {0.4 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}$apb_clock -max $apb_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -max $apb_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb_clock -max $apb_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]
# With scan_en free in the flow, its delay against one clock would also time the other clock's registers, between
# clocks that are asynchronous. Those paths are not real, and sign-off never sees them (scan_en is constant there).
if {[info exists ::env(YEE_FLOW)]} {
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
    # scan_en never changes at the functional clock: the functional mode holds it at 0 and shift runs at 10 ns. Its
    # setup at 909 ps would only send repair after the clock gates' test pins, which the tree clocks early. Hold stays.
    set_false_path -setup -from [get_ports scan_en]
}

# Every pattern below must match, since an empty list would widen the exception it feeds.
proc crossing_cells {patterns} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $pattern]
        if {![llength $found]} {
            error "no cell matches $pattern"
        }
        lappend cells {*}$found
    }
    return $cells
}

# resets
# rst_n and presetn are asynchronous at the pins and each goes only to its two-flop synchronizer. We bound the wire
# to the first stage and drop its hold check, which means nothing for an asynchronous input. The zero input delay
# only gives the bound a start, since without it the timer leaves the first stage unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB crossing, pclk to clk
# The request toggle enters a two-flop synchronizer in the core. The held address, direction, data and strobes stay
# stable from the toggle until the core has seen it through both flops. A bound of one functional clk period (909 ps)
# keeps both short against that window, and hold between the unrelated clocks has no meaning.
set request [crossing_cells {u_apb_bridge.request_toggle*}]
set_max_delay 909 -ignore_clock_latency -from $request -to [crossing_cells {u_registers.u_sync_request.first_stage*}]
set_false_path -hold -from $request -to [get_clocks clk]
set payload [crossing_cells {u_apb_bridge.held_address* u_apb_bridge.held_write* u_apb_bridge.held_strobe*}]
set_max_delay 909 -ignore_clock_latency -from $payload -to [get_clocks clk]
set_false_path -hold -from $payload -to [get_clocks clk]

# APB crossing, clk to pclk
# The acknowledge toggle and the core-reset flag each enter a two-flop synchronizer in the bridge. The response stays
# stable from the acknowledge until the bridge has seen it through both flops. The bound and the reason are as above.
# The flag leaves the output flop of the core-reset synchronizer. Synthesis names that flop after the wrapper's
# output, so the pattern takes both flops of the wrapper, and only the output flop has a path to the bridge.
set acknowledge [crossing_cells {u_registers.acknowledge_toggle*}]
set_max_delay 909 -ignore_clock_latency -from $acknowledge \
    -to [crossing_cells {u_apb_bridge.u_sync_acknowledge.first_stage*}]
set_false_path -hold -from $acknowledge -to [get_clocks pclk]
set core_reset [crossing_cells {u_core_reset_sync.*}]
set_max_delay 909 -ignore_clock_latency -from $core_reset \
    -to [crossing_cells {u_apb_bridge.u_sync_core_reset.first_stage*}]
set_false_path -hold -from $core_reset -to [get_clocks pclk]
set response [crossing_cells {u_registers.response_data* u_registers.response_error*}]
set_max_delay 909 -ignore_clock_latency -from $response -to [get_clocks pclk]
set_false_path -hold -from $response -to [get_clocks pclk]
