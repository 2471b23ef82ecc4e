# Hand-off views of the routed block

VIEWS_DIR ?= build/views
VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_ODB ?= $(VIEWS_SOURCE)/6_final.odb
# Hand-off views are extracted from the routed database. VIEWS_PARASITICS = estimate gives early views of an
# unrouted one instead (VIEWS_SOURCE and VIEWS_ODB set to its folder and file), which come without a GDS.
VIEWS_PARASITICS ?= extract
VIEWS_CORNERS = slow typical fast
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_STA ?= sta -no_init -no_splash -exit

# Single-threaded openroad sessions, two for each corner, one for the abstract and one for the rule report, so that
# make -j runs the corners, the abstract and the report side by side.
VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	YEE_DESIGN=$(abspath $(FLOW_DESIGN)) \
	WORK_HOME=$(abspath $(VIEWS_WORK)) \
	NUM_CORES=1 \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
	VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	VIEWS_SDC=$(abspath flow/constraints/yee_tile_func.sdc) \
	run

# Only the flow's own database starts the flow. Another one, such as a copy of the clock-tree database for early
# views, is taken as it stands.
ifeq ($(VIEWS_SOURCE),$(FLOW_RESULTS))
$(VIEWS_SOURCE)/6_final.odb $(VIEWS_SOURCE)/6_final.gds: $(FLOW_STAMPS)/final.done
endif

VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/yee_tile_$(corner).lib \
	$(VIEWS_DIR)/yee_tile_$(corner)_hold.lib $(VIEWS_DIR)/yee_tile_$(corner).spef)
VIEWS_ABSTRACT = $(VIEWS_DIR)/yee_tile.lef $(VIEWS_DIR)/yee_tile_reserved.txt $(VIEWS_DIR)/yee_tile.v
VIEWS_SDC = $(VIEWS_DIR)/yee_tile_func.sdc $(VIEWS_DIR)/yee_tile_shift.sdc
VIEWS_RULES = $(VIEWS_DIR)/yee_tile_rules.txt

.PHONY: views views-timing views-abstract views-rules views-check-bad views-clean

views: $(VIEWS_DIR)/yee_tile.gds $(VIEWS_ABSTRACT) $(VIEWS_TIMING) $(VIEWS_SDC) $(VIEWS_RULES)

views-timing: $(VIEWS_TIMING)

views-abstract: $(VIEWS_ABSTRACT)

views-rules: $(VIEWS_RULES)

$(VIEWS_DIR)/yee_tile.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The mode constraints go as they are. They source signoff's sdc.tcl, and on the routed netlist they expect
# ::clock_tree_built set to 1.
$(VIEWS_DIR)/yee_tile_%.sdc: flow/constraints/yee_tile_%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# A corner's setup view (the model as written) and hold view (views_hold_model.tcl) are handed over only once both
# agree with the block's own port timing (views_model_block.tcl, then views_model_check.tcl for each).
$(VIEWS_DIR)/yee_tile_%.lib $(VIEWS_DIR)/yee_tile_%_hold.lib $(VIEWS_DIR)/yee_tile_%.spef: $(VIEWS_ODB) \
		flow/constraints/yee_tile_func.sdc flow/scripts/views_corner.tcl flow/scripts/views_model_block.tcl \
		flow/scripts/views_hold_model.tcl flow/scripts/views_model_check.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) VIEWS_CORNER=$* RUN_SCRIPT=$(abspath flow/scripts/views_corner.tcl) RUN_LOG_NAME_STEM=views_$*
	$(VIEWS_ORFS) VIEWS_CORNER=$* VIEWS_MODEL_SPEF=$(abspath $(VIEWS_WORK))/yee_tile_$*.spef \
		RUN_SCRIPT=$(abspath flow/scripts/views_model_block.tcl) RUN_LOG_NAME_STEM=views_model_$*
	tclsh flow/scripts/views_hold_model.tcl $(VIEWS_WORK)/yee_tile_$*_unloaded.lib $(VIEWS_WORK)/yee_tile_$*_ports.txt \
		$(VIEWS_WORK)/yee_tile_$*_hold.lib
	for use in setup hold; do \
		lib=$(VIEWS_WORK)/yee_tile_$*$$([ $$use = hold ] && echo _hold).lib; \
		log=$(VIEWS_WORK)/yee_tile_$*_$${use}_check.log; \
		MODEL_LIB=$$lib MODEL_USE=$$use MODEL_PORTS=$(VIEWS_WORK)/yee_tile_$*_ports.txt \
			MODEL_WORK=$(VIEWS_WORK)/model_$* $(VIEWS_STA) flow/scripts/views_model_check.tcl > $$log 2>&1; \
		status=$$?; grep -E '^(FAIL|check_model|yee_tile|  )' $$log; [ $$status = 0 ] || exit 1; \
	done
	mv $(VIEWS_WORK)/yee_tile_$*.spef $(VIEWS_WORK)/yee_tile_$*.lib $(VIEWS_WORK)/yee_tile_$*_hold.lib $(VIEWS_DIR)/

# The rule report goes with the views whatever its verdict, since it is the record of the three rules on this
# database; make checks fails on a finding. A report that ends without its verdict line is not handed over.
$(VIEWS_RULES): $(VIEWS_ODB) scripts/check_rules.tcl scripts/kit_tracks.tcl
	@mkdir -p $(VIEWS_WORK)
	-CHECK_ODB=$(VIEWS_ODB) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 YEE_ROOT=$(CURDIR) \
		openroad -no_init -no_splash -exit scripts/check_rules.tcl \
		> $(VIEWS_WORK)/yee_tile_rules.txt 2>&1
	test $$(grep -cE '^rule \((a|b|c)\): (met|FAIL)' $(VIEWS_WORK)/yee_tile_rules.txt) -eq 3
	tail -1 $(VIEWS_WORK)/yee_tile_rules.txt | grep -E '^check_rules: (passed|[0-9]+ failures)'
	cp $(VIEWS_WORK)/yee_tile_rules.txt $@

# The abstract is handed over only once the check has passed.
$(VIEWS_ABSTRACT) &: $(VIEWS_ODB) flow/scripts/views_abstract.tcl flow/scripts/check_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) RUN_SCRIPT=$(abspath flow/scripts/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract
	tclsh flow/scripts/check_abstract.tcl $(VIEWS_WORK)/yee_tile.lef $(VIEWS_WORK)/yee_tile_reserved.txt
	cp $(VIEWS_WORK)/yee_tile.lef $(VIEWS_WORK)/yee_tile_reserved.txt $(VIEWS_WORK)/yee_tile.v $(VIEWS_DIR)/

# The abstract's check must fail on the stock abstract, which blocks M6 and M7 whole, and the model's check on a
# slow setup view with three faults (tests/cases/model_bad_arcs.tcl).
views-check-bad: $(VIEWS_DIR)/yee_tile.lef $(VIEWS_DIR)/yee_tile_slow.lib
	! tclsh flow/scripts/check_abstract.tcl $(VIEWS_WORK)/yee_tile_bloated.lef $(VIEWS_DIR)/yee_tile_reserved.txt \
		> $(VIEWS_WORK)/check_bad.log
	grep -q 'FAIL OBS M6 rect .* reaches the reserved track' $(VIEWS_WORK)/check_bad.log
	grep -q 'FAIL OBS M7 rect' $(VIEWS_WORK)/check_bad.log
	tclsh tests/cases/model_bad_arcs.tcl $(VIEWS_DIR)/yee_tile_slow.lib $(VIEWS_WORK)/yee_tile_slow_bad.lib
	! MODEL_LIB=$(VIEWS_WORK)/yee_tile_slow_bad.lib MODEL_USE=setup MODEL_PORTS=$(VIEWS_WORK)/yee_tile_slow_ports.txt \
		MODEL_WORK=$(VIEWS_WORK)/model_bad $(VIEWS_STA) flow/scripts/views_model_check.tcl \
		> $(VIEWS_WORK)/model_check_bad.log 2>&1
	grep -q '^FAIL in setup of cur_valid: slack .* (+40.0)' $(VIEWS_WORK)/model_check_bad.log
	grep -q '^FAIL out setup of hout_valid: slack .* by the model (+' $(VIEWS_WORK)/model_check_bad.log
	grep -q '^FAIL in setup of fld_ready: the block gives .* the model has no arc' $(VIEWS_WORK)/model_check_bad.log
	grep -q '^FAIL in hold of fld_ready: the block gives .* the model has no arc' $(VIEWS_WORK)/model_check_bad.log
	grep -q '^check_model: yee_tile_slow_bad (setup view) 4 failures' $(VIEWS_WORK)/model_check_bad.log

views-clean:
	rm -rf $(VIEWS_DIR)
