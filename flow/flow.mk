# Physical flow through placement, on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_CONFIG = $(abspath flow/config.mk)
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/yee_tile/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/yee_tile/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/yee_tile/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_DESIGN ?= design.json

# The platform puts SDF* and ICG* on the don't-use list and overwrites any list from the design's configuration,
# so ours goes on the command line. DFFHQx4 has no scan twin and must stay unused. RVT is loaded only for the clock
# gate that the RTL instantiates; the mapper otherwise chose it for two thirds of the cells, slower than LVT.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	YEE_DESIGN=$(abspath $(FLOW_DESIGN)) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(FLOW_DESIGN) 2>/dev/null)

# Variables of later stages; a change to one of them must not start synthesis again.
FLOW_MACRO_VARS = MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
	YEE_PAIR_CHANNEL PDN_TCL YEE_STRAP_OFFSET YEE_STRAP_PITCH YEE_REGFILE_STRAPS POST_PDN_TCL
FLOW_PLACE_VARS = $(FLOW_ROUTE_VARS) GPL_TIMING_DRIVEN PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
	CELL_PAD_IN_SITES_DETAIL_PLACEMENT PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL \
	POST_DETAIL_PLACE_TCL ENABLE_DPO YEE_SCAN_CHAINS
FLOW_FINAL_VARS = PRE_FINAL_REPORT_TCL GDS_ALLOW_EMPTY
FLOW_CLEAN_VARS = YEE_ECO_CLEAN_END_ITERATION $(FLOW_FINAL_VARS)
FLOW_ECO_VARS = YEE_ECO_ROUTE_END_ITERATION $(FLOW_CLEAN_VARS)
FLOW_DRT_VARS = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL YEE_TRUNK_STACKS_KEPT YEE_TRUNK_COLUMNS YEE_TRUNK_SIDESTEP \
	YEE_TRUNK_KEEPOUTS YEE_TRUNK_ROWS SKIP_ANTENNA_REPAIR_POST_DRT DETAILED_ROUTE_END_ITERATION
FLOW_GRT_VARS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS ENABLE_RESISTANCE_AWARE SKIP_INCREMENTAL_REPAIR \
	$(FLOW_DRT_VARS) $(FLOW_ECO_VARS)
FLOW_ROUTE_VARS = PRE_CTS_TCL POST_CTS_TCL YEE_GATE_CELL YEE_GATE_SINKS YEE_GATE_SPAN YEE_CLOCK_BUFFER YEE_LEAF_BUFFER \
	YEE_MEMORY_BUFFER YEE_TAP_SPAN YEE_TRUNK_REACH YEE_TAP_LEAVES YEE_NODE_FANOUT SKIP_CTS_REPAIR_TIMING CTS_ARGS HOLD_SLACK_MARGIN \
	SETUP_SLACK_MARGIN \
	$(FLOW_GRT_VARS)
FLOW_LATER_VARS = $(FLOW_ROUTE_VARS) PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL REMOVE_ABC_BUFFERS YEE_UTILIZATION YEE_DIE_SIZE YEE_ASPECT \
	YEE_CORE_MARGIN YEE_NORTH_BAND MIN_ROUTING_LAYER MAX_ROUTING_LAYER SKIP_REPORT_METRICS CORNERS \
	SLOW_LIB_FILES FAST_LIB_FILES $(FLOW_MACRO_VARS) $(FLOW_PLACE_VARS)

# Each stage runs when the content of its inputs changes. A key file holds their checksums and the stage's settings,
# and is rewritten only when that text changes, so make's dates follow content.
define flow_key
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); grep -E '^export ' $(FLOW_CONFIG) | grep -vE '^export ($(subst $() ,|,$(strip $(2)))) '; $(3) \
	   echo 'threads $(FLOW_THREADS) dont_use $(FLOW_DONT_USE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-clean flow-final flow-checks flow-report flow-detours flow-picture flow-routed-picture check-floorplan check-floorplan-bad \
	ci-flow flow-clean FORCE

# The flow reads only the file list of design.json, whose names and contents the checksums of the sources cover, so
# a change to the bench list does not start synthesis again.
$(FLOW_STAMPS)/yosys.key: FORCE
	$(call flow_key,$(FLOW_RTL) flow/scripts/synth_canonicalize.tcl,$(FLOW_LATER_VARS),grep create_clock flow/constraints/yee_tile_func.sdc;)

$(FLOW_STAMPS)/yosys.done: $(FLOW_STAMPS)/yosys.key
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The netlist goes into a database with the current SDC, which may change without a new netlist.
$(FLOW_STAMPS)/synth.key: FORCE | $(FLOW_STAMPS)/yosys.done
	$(call flow_key,$(FLOW_RESULTS)/1_2_yosys.v flow/constraints/yee_tile_func.sdc,$(FLOW_LATER_VARS))

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key
	cp flow/constraints/yee_tile_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.key: FORCE | $(FLOW_STAMPS)/synth.done
	$(call flow_key,$(FLOW_RESULTS)/1_synth.odb flow/constraints/yee_tile_func.sdc \
		flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl,$(FLOW_MACRO_VARS) $(FLOW_PLACE_VARS))

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key
	$(FLOW_ORFS) do-2_1_floorplan do-2_floorplan.sdc
	touch $@

$(FLOW_STAMPS)/macros.key: FORCE | $(FLOW_STAMPS)/floorplan.done
	$(call flow_key,$(FLOW_RESULTS)/2_1_floorplan.odb flow/scripts/macro_place.tcl flow/scripts/pin_place.tcl \
		flow/scripts/power_grid.tcl flow/scripts/power_grid_post.tcl flow/scripts/reserved_tracks.tcl \
		flow/scripts/clock_rules.tcl,$(FLOW_PLACE_VARS))

$(FLOW_STAMPS)/macros.done: $(FLOW_STAMPS)/macros.key
	$(FLOW_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan
	touch $@

$(FLOW_STAMPS)/place.key: FORCE | $(FLOW_STAMPS)/macros.done
	$(call flow_key,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/scripts/padding.tcl \
		flow/scripts/scan_stitch.tcl flow/scripts/placement.tcl flow/scripts/place_repair.tcl,$(FLOW_ROUTE_VARS))

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.key
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
		do-3_place do-3_place.sdc
	touch $@

$(FLOW_STAMPS)/cts.key: FORCE | $(FLOW_STAMPS)/place.done
	$(call flow_key,$(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc flow/constraints/yee_tile_func.sdc \
		flow/scripts/padding.tcl flow/scripts/clock_tree_pre.tcl flow/scripts/clock_trunk.tcl \
		flow/scripts/clock_tree_post.tcl,$(FLOW_GRT_VARS))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key
	$(FLOW_ORFS) do-4_1_cts do-4_cts
	touch $@

$(FLOW_STAMPS)/grt.key: FORCE | $(FLOW_STAMPS)/cts.done
	$(call flow_key,$(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc flow/scripts/padding.tcl \
		flow/scripts/global_route_pre.tcl flow/scripts/global_route_post.tcl,$(FLOW_DRT_VARS) $(FLOW_ECO_VARS))

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.key
	$(FLOW_ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.key: FORCE | $(FLOW_STAMPS)/grt.done
	$(call flow_key,$(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/scripts/detail_route_pre.tcl \
		flow/scripts/detail_route_post.tcl,$(FLOW_ECO_VARS))

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ECO on the routed database. Its key holds the database before the ECO, never the one it writes, so a second make
# leaves it alone. Each mode is timed in a session of its own, before and after, and the figures go to 5_4_eco.rpt.
$(FLOW_STAMPS)/eco.key: FORCE | $(FLOW_STAMPS)/route.done
	$(call flow_key,$(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc flow/constraints/yee_tile_func.sdc \
		flow/constraints/yee_tile_shift.sdc flow/scripts/padding.tcl flow/scripts/global_route_pre.tcl \
		flow/scripts/eco_timing.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl \
		flow/scripts/spef_drop_nets.py,$(FLOW_CLEAN_VARS))

FLOW_ECO_TIMING = $(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_timing.tcl)

# Detailed routing of an ECO database (eco_route.tcl), each attempt in a session of its own: an attempt that stops on
# a pin without access writes <stage>_retry<attempt>.odb, and the next attempt routes that. Arguments: the database,
# the stage, the configuration variable that gives its last pass, 1 to place fillers after routing.
define flow_eco_route
	rm -f $(FLOW_RESULTS)/$(2).odb $(FLOW_RESULTS)/$(2)_retry*.odb
	input=$(1); for attempt in 1 2 3; do \
		$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=$(2)_attempt$$attempt \
			YEE_ROUTE_IN=$$input YEE_ROUTE_STAGE=$(2) YEE_ROUTE_END_VAR=$(3) YEE_ROUTE_FILL=$(4) \
			YEE_ROUTE_ATTEMPT=$$attempt || exit 1; \
		if [ -f $(FLOW_RESULTS)/$(2).odb ]; then break; fi; \
		input=$(2)_retry$$attempt.odb; \
		if [ ! -f $(FLOW_RESULTS)/$$input ]; then echo "flow: $(2): attempt $$attempt wrote no database"; exit 1; fi; \
	done; \
	test -f $(FLOW_RESULTS)/$(2).odb
endef

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.key
	rm -f $(FLOW_REPORTS)/5_4_eco.rpt $(FLOW_RESULTS)/5_4_eco.odb
	$(FLOW_ECO_TIMING) ECO_ODB=5_route.odb ECO_SPEF=5_4_eco_before.spef ECO_EXTRACT=1 ECO_MODE=func \
		RUN_LOG_NAME_STEM=5_4_eco_before_func
	$(FLOW_ECO_TIMING) ECO_ODB=5_route.odb ECO_SPEF=5_4_eco_before.spef ECO_EXTRACT=0 ECO_MODE=shift \
		RUN_LOG_NAME_STEM=5_4_eco_before_shift
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_repair.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(call flow_eco_route,5_4_eco_repaired.odb,5_4_eco,YEE_ECO_ROUTE_END_ITERATION,1)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_4_eco.sdc
	$(FLOW_ECO_TIMING) ECO_ODB=5_4_eco.odb ECO_SPEF=5_4_eco.spef ECO_EXTRACT=0 ECO_MODE=func \
		RUN_LOG_NAME_STEM=5_4_eco_after_func
	$(FLOW_ECO_TIMING) ECO_ODB=5_4_eco.odb ECO_SPEF=5_4_eco.spef ECO_EXTRACT=0 ECO_MODE=shift \
		RUN_LOG_NAME_STEM=5_4_eco_after_shift
	cat $(FLOW_REPORTS)/5_4_eco.rpt
	touch $@

# Clean-up passes of the router on the ECO's routed database (eco_route.tcl), then the timing of both modes on its
# extraction. Its lines go to 5_4_eco.rpt after the ECO's own.
# The ECO's own routing runs to the same last pass (YEE_ECO_ROUTE_END_ITERATION), so the clean-up passes are left out
# by default (FLOW_ECO_CLEAN=0) and the final stage takes the ECO's routed database as it stands. In a session of
# their own the clean-up's passes 0 to 2 leave the wires alone, and run 038's stopped on DRT-1231 in pass 2 of both
# attempts. FLOW_ECO_CLEAN=1 runs them.
FLOW_ECO_CLEAN ?= 0

$(FLOW_STAMPS)/clean.key: FORCE | $(FLOW_STAMPS)/eco.done
	$(call flow_key,$(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc flow/constraints/yee_tile_func.sdc \
		flow/constraints/yee_tile_shift.sdc flow/scripts/eco_timing.tcl flow/scripts/eco_route.tcl,$(FLOW_FINAL_VARS),\
		echo 'clean-up passes $(FLOW_ECO_CLEAN)';)

$(FLOW_STAMPS)/clean.done: $(FLOW_STAMPS)/clean.key
	rm -f $(FLOW_RESULTS)/5_5_eco_clean.odb
	sed -i '/^5_5_eco_clean /d' $(FLOW_REPORTS)/5_4_eco.rpt
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_5_eco_clean.sdc
ifeq ($(FLOW_ECO_CLEAN),0)
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_5_eco_clean.odb
	cp $(FLOW_RESULTS)/5_4_eco.spef $(FLOW_RESULTS)/5_5_eco_clean.spef
	echo "5_5_eco_clean      left out (FLOW_ECO_CLEAN=0), the ECO's routed database as it stands" \
		>> $(FLOW_REPORTS)/5_4_eco.rpt
else
	$(call flow_eco_route,5_4_eco.odb,5_5_eco_clean,YEE_ECO_CLEAN_END_ITERATION,0)
	$(FLOW_ECO_TIMING) ECO_ODB=5_5_eco_clean.odb ECO_SPEF=5_5_eco_clean.spef ECO_EXTRACT=0 ECO_MODE=func \
		RUN_LOG_NAME_STEM=5_5_eco_clean_func
	$(FLOW_ECO_TIMING) ECO_ODB=5_5_eco_clean.odb ECO_SPEF=5_5_eco_clean.spef ECO_EXTRACT=0 ECO_MODE=shift \
		RUN_LOG_NAME_STEM=5_5_eco_clean_shift
endif
	cat $(FLOW_REPORTS)/5_4_eco.rpt
	touch $@

$(FLOW_STAMPS)/final.key: FORCE | $(FLOW_STAMPS)/clean.done
	$(call flow_key,$(FLOW_RESULTS)/5_5_eco_clean.odb $(FLOW_RESULTS)/5_5_eco_clean.sdc flow/scripts/final_report_pre.tcl,)

# The final stage starts from the cleaned-up ECO database. Without metal fill (USE_FILL off) the fill step only copies
# 5_route.odb, so the copies below take its place.
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.key
	cp $(FLOW_RESULTS)/5_5_eco_clean.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_5_eco_clean.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_5_eco_clean.sdc $(FLOW_RESULTS)/6_final.sdc
	$(FLOW_ORFS) do-6_report do-gds
	touch $@

flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/macros.done
flow-place: $(FLOW_STAMPS)/place.done
flow-cts: $(FLOW_STAMPS)/cts.done
flow-grt: $(FLOW_STAMPS)/grt.done
flow-route: $(FLOW_STAMPS)/route.done
flow-eco: $(FLOW_STAMPS)/eco.done
flow-clean: $(FLOW_STAMPS)/clean.done
flow-final: $(FLOW_STAMPS)/final.done

# The targets below read the placed database as it stands, so that a report never starts the flow again.

# unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies
flow-checks:
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/flow_checks.tcl) RUN_LOG_NAME_STEM=flow_checks

# placed timing at the slow corner, worst paths, threshold-voltage mix
flow-report:
	$(FLOW_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_placed.tcl) RUN_LOG_NAME_STEM=placed_report

# Detours of guides and wires on the global-route, routed and ECO databases that exist (flow/scripts/detours.py)
flow-detours:
	@found=0; for stage in 5_1_grt:guides 5_route:wires 5_4_eco:wires 5_5_eco_clean:wires; do \
		name=$${stage%%:*}; kind=$${stage##*:}; \
		if [ -f $(FLOW_RESULTS)/$$name.odb ]; then found=1; \
			openroad -python -no_init -no_splash -exit flow/scripts/detours.py $(FLOW_RESULTS)/$$name.odb $$kind \
				$(FLOW_REPORTS)/$${name}_detours.rpt | grep '^detours:' || exit 1; \
		fi; \
	done; \
	if [ $$found = 0 ]; then echo "flow-detours: no global-route, routed or ECO database in $(FLOW_RESULTS)"; exit 1; fi

# picture of the placed database
flow-picture:
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_BOXES=$(FLOW_BUILD)/3_place.boxes \
		openroad -no_init -no_splash -exit flow/scripts/layout_boxes.tcl
	klayout -zz -rd boxes=$(FLOW_BUILD)/3_place.boxes -rd png=$(FLOW_BUILD)/3_place.png -r flow/scripts/layout_picture.py

# picture of the routed layout
flow-routed-picture:
	klayout -zz -rd gds=$(FLOW_RESULTS)/6_final.gds -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd png=$(FLOW_BUILD)/6_final.png -r flow/scripts/routed_picture.py

# the floorplan check reads the reserved tracks from the kit's own track grids
FLOW_CHECK_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 YEE_ROOT=$(CURDIR)

check-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk $(FLOW_CHECK_ENV) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

ci-flow: flow-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-checks check-floorplan

# the check must fail on a memory flipped in y, a field pin on the north edge and a reserved M6 track off the kit's grid
check-floorplan-bad:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_BUILD)/bad_floorplan.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_flipped.tcl
	! CHECK_ODB=$(FLOW_BUILD)/bad_floorplan.odb CHECK_CONFIG=flow/config.mk $(FLOW_CHECK_ENV) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad_floorplan.log 2>&1
	grep -q 'FAIL pair ex is MX' $(FLOW_BUILD)/bad_floorplan.log
	grep -q 'FAIL port fld_data\[0\] is on the north edge' $(FLOW_BUILD)/bad_floorplan.log
	grep -q 'FAIL M6: 1 of the 542 reserved kit tracks have no obstruction across the die' $(FLOW_BUILD)/bad_floorplan.log

flow-clean:
	rm -rf $(FLOW_BUILD)
