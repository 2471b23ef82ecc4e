# yee_tile, flat, on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = yee_tile
export DESIGN_NICKNAME = yee_tile

YEE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
YEE_DESIGN ?= $(YEE_ROOT)/design.json
YEE_SCRIPTS = $(YEE_ROOT)/flow/scripts
export YEE_ROOT
export YEE_FLOW = 1

# sources
YEE_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(YEE_DESIGN))
export VERILOG_FILES := $(addprefix $(YEE_ROOT)/,$(YEE_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(YEE_ROOT)/flow/constraints/yee_tile_func.sdc
export YEE_SDC = $(SDC_FILE)

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# corners
# Synthesis maps at the slow corner. Placement and repair see the slow and the fast libraries, each with the
# memories' only (typical) view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# threshold voltages
# LVT comes first, so flops, ties and hold buffers are LVT, and SLVT is left to the mapper for the critical paths.
# RVT is loaded only for the clock gate that the RTL instantiates (ICGx1_ASAP7_75t_R) and is otherwise kept out
# by the don't-use list in flow.mk.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# Adders go to the mapper instead of the kit's full-adder cells, which are slow at this clock. The stock mapping
# script turned the lanes' 32-bit subtractions into carry chains 26 cells deep (205 ps short before any wire). The
# other script maps for delay against a target, which we set 300 ps inside the clock for the wires and the select
# fanout that synthesis does not see (20 ps short before placement, 6% more cells).
export ADDER_MAP_FILE :=
# The state-machine pass is off. In run 013 it recoded the write-data selects of the field macros (data_select)
# to one-hot, and the comparison with the RTL could not pair them, so all 1,536 write-data pins differed. Binary
# selects cost about 950 cells (0.3% of the cell area).
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 600
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_MEMORY_MAX_BITS = 4096
# register arrays as flip-flops before synthesis widens them
export SYNTH_CANONICALIZE_TCL = $(YEE_SCRIPTS)/synth_canonicalize.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(YEE_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(YEE_SCRIPTS)/scan_replace.tcl
export YEE_UTILIZATION = 0.52
# outline fixed at RTL freeze (commit 33bf016), from the starting utilization and aspect above on that netlist
export YEE_DIE_SIZE = 555.12 138.78
export YEE_ASPECT = 4
export YEE_CORE_MARGIN = 1.08
export YEE_NORTH_BAND = 14
# The synthesis buffers come out, and with them the floorplan's wire-load repair, which spent minutes without moving
# the worst slack. The mapper's buffers had put a select of 1,700 pins behind a chain of 26 buffers.
export REMOVE_ABC_BUFFERS = 1

# macros and pins
export MACRO_PLACEMENT_TCL = $(YEE_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(YEE_SCRIPTS)/pin_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export YEE_PAIR_CHANNEL = 20

# power grid and reserved tracks
# The core's M9 straps, centred 0.088 um from the core edge and repeated every 10.752 um, fall midway between two
# reserved M7 tracks. The register files are placed on the same lattice (macro_place.tcl), two pitches apart.
# At 5.376 um (run 013) the stacks down to the rails cut the M4 and M6 tracks next to every rail once per 5.4 um,
# and detailed routing left tens of thousands of shorts and spacing faults on those layers. A stack carries a few
# tens of microamperes at either pitch, so the drop along the rails stays far below the limit.
export PDN_TCL = $(YEE_SCRIPTS)/power_grid.tcl
export YEE_STRAP_OFFSET = 0.088
export YEE_STRAP_PITCH = 10.752
export YEE_REGFILE_STRAPS = 2
export POST_PDN_TCL = $(YEE_SCRIPTS)/power_grid_post.tcl

# placement
# Timing-driven global placement first strips the synthesis buffers and then runs repair_design inside the placer,
# which sat for over ten minutes in its first pass over nets of tens of thousands of pins. Timing is repaired on
# the legal placement.
export GPL_TIMING_DRIVEN = 0
# At 0.60 (run 014) the logic gathered in the middle of the core and left both ends beside the PML pairs nearly
# empty, and M2 took 7,469 router markers there.
export PLACE_DENSITY = 0.55
# Rule (b) pads by master (padding.tcl), which the detailed placer honours. The global placer reads only its own
# padding for all cells, so it gets one site on every cell, a superset of the rule.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(YEE_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(YEE_SCRIPTS)/placement.tcl
export PRE_DETAIL_PLACE_TCL = $(YEE_SCRIPTS)/padding.tcl
# The detailed-placement improver ignores padding by master and left a scan flop against its neighbour (DPL-0011).
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(YEE_SCRIPTS)/place_repair.tcl
export YEE_SCAN_CHAINS = 16

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1

# clock tree
# The core clock's tree is our own (clock_trunk.tcl): an H-tree of SLVT buffers from the clk pin down to taps of at
# most YEE_TAP_SPAN on a side, with repeaters on edges longer than YEE_TRUNK_REACH, leaf buffers under the taps, and
# the clock gates copied to the leaves. A node drives at most YEE_NODE_FANOUT taps, and the last three levels are
# sized for equal arrivals. The builder only builds the APB tree. Repair waits for the hook, which reads the
# constraints again with the tree built.
export PRE_CTS_TCL = $(YEE_SCRIPTS)/clock_tree_pre.tcl
export POST_CTS_TCL = $(YEE_SCRIPTS)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export YEE_GATE_CELL = ICGx4_ASAP7_75t_SL
export YEE_GATE_SINKS = 16
export YEE_GATE_SPAN = 20
export YEE_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export YEE_LEAF_BUFFER = BUFx4f_ASAP7_75t_SL
export YEE_MEMORY_BUFFER = BUFx12f_ASAP7_75t_SL
export YEE_TAP_SPAN = 20
# The longest edges, 136 um from the centre to the quarter points, run without a repeater. With one they cost a
# buffer stage more than the wire (run 018, 8 ps of wire in the M6 estimate against 24 ps of buffer).
export YEE_TRUNK_REACH = 150
export YEE_TAP_LEAVES = 12
export YEE_NODE_FANOUT = 8
# The builder's repair of long clock wires is left out. It works on every clock net, and it put three buffers on the
# centre's 152 um branches, two on one side and one on the other (run 022, 55 ps of skew). The APB tree has no such
# wire.
export CTS_ARGS = -clk_nets pclk -sink_clustering_enable -no_insertion_delay -apply_ndr none -root_buf BUFx16f_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL
# The SDC is in ps. Hold repair keeps 10 ps beyond the 8 ps uncertainty for the wire the router adds.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(YEE_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(YEE_SCRIPTS)/global_route_post.tcl
# Overflow that the router's iterations leave is written to the congestion report and recorded with the run, so that
# detailed routing and sign-off still show every other class of violation.
# Run 018 lost most of its setup at global routing (-5 ps placed, -368 ps before repair): long two-pin nets of the
# lanes went as staircases on M2 and M3, whose resistance is 2.3 to 3.9 times that of M6 and M7, and detoured
# round congestion. The worst tenth of the nets by slack gets first claim on the resources in the congestion
# iterations, and the router's layer assignment weighs each critical net's resistance.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
	-critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1
# The flow's repair after global routing is left out. On run 013 its hold pass resized one cell every one or two
# seconds over 5,723 endpoints, which would have taken hours. Slew, capacitance, setup and hold are repaired in our
# own hook after global routing instead (global_route_post.tcl, runs 015 and 030).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(YEE_SCRIPTS)/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(YEE_SCRIPTS)/detail_route_post.tcl
# Rule (a) spans of the clock trunk (detail_route_pre.tcl, runs 027, 029 and 032): one cleared grid rail per strap
# column that an M6 run crosses, M6 keep-outs on the pads left beside each piece, and M7 keep-outs with side steps
# on the stack columns, all until detailed routing ends.
export YEE_TRUNK_STACKS_KEPT = 1
export YEE_TRUNK_KEEPOUTS = 1
export YEE_TRUNK_COLUMNS = 1
export YEE_TRUNK_SIDESTEP = 1
# The rail rows (gcell rows 0.27 um tall on the rails) are off. They hold for every net, and the router splits each
# horizontal guide into one guide per row that it covers and keeps one of them, so every horizontal run of a signal
# net would go into a row of 7 M2 tracks chosen by path length (260,766 such guides on run 031's global-route
# database), which no whole-design route has tried. With these settings the trunk alone left 230 strays, and 60 with
# the rows (run 032), against 736 with no plan at all in the whole-design route of run 028.
export YEE_TRUNK_ROWS = 0
# Detailed routing ends with its pass 5 (passes count from 0). Passes 0 to 2 reroute every net and left 65,087,
# 14,156 and 11,902 markers in run 031. From pass 3 the router works round its markers and no longer follows the
# guides strictly; no run has made those passes on the whole design yet. The ECO's routing could not take them
# (below), so they are made here, where every pin's access is computed fresh.
export DETAILED_ROUTE_END_ITERATION = 5
# Antenna repair after detailed routing calls the router again, with all its passes, up to five times. It is left
# out while the route is not clean; the antenna check still runs and its report is kept with the run.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO on the routed database (eco_repair.tcl)
# Detailed routing of the ECO ends with its pass 9, as the clean-up passes did. Passes 0 to 2 route the nets that the
# ECO opened, and passes 3 to 9 repair at the markers with the costs of the stage of detailed routing, one pass for
# each offset of the 7-gcell window. Each attempt routes in a session of its own (eco_route.tcl): in run 031 pass 2
# stopped three times on scan pins without access (DRT-1231), and each restart in the same session counted the
# markers of the ones before it again (12,515, 25,032 and 37,534 after pass 1).
export YEE_ECO_ROUTE_END_ITERATION = 9
# Clean-up passes on the ECO's routed database (eco_route.tcl, FLOW_ECO_CLEAN=1 in flow.mk) end with pass 9. With every
# net routed, passes 0 to 2 leave the wires alone (about 19 minutes each on 8 threads; run 038's clean-up counted
# 3,122 markers after both pass 0 and pass 1), and passes 3 to 9 repair at the markers. On run 035's ECO database
# passes 3, 4 and 5 took its 3,635 markers to 2,342, 2,089 and 1,979, with the M2 shorts from 409 to 17 and the M4
# shorts from 388 to 136; most of those left are on M6 (run 036 record).
export YEE_ECO_CLEAN_END_ITERATION = 9

# final report
export PRE_FINAL_REPORT_TCL = $(YEE_SCRIPTS)/final_report_pre.tcl
# The register files ship without a layout.
export GDS_ALLOW_EMPTY = fake.*
