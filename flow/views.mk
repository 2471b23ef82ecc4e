# Hand-off views of the routed block

VIEWS_DIR ?= build/views
VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_ODB ?= $(VIEWS_SOURCE)/6_final.odb
# Hand-off views are extracted from the routed database. VIEWS_PARASITICS = estimate gives early views of an
# unrouted one instead (VIEWS_SOURCE and VIEWS_ODB set to its folder and file), which come without a GDS.
VIEWS_PARASITICS ?= extract
VIEWS_CORNERS = slow typical fast
VIEWS_WORK = $(VIEWS_DIR)/work

# One single-threaded openroad session for each corner and one for the abstract, so make -j4 runs them side by side.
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

VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/yee_tile_$(corner).lib $(VIEWS_DIR)/yee_tile_$(corner).spef)
VIEWS_ABSTRACT = $(VIEWS_DIR)/yee_tile.lef $(VIEWS_DIR)/yee_tile_reserved.txt $(VIEWS_DIR)/yee_tile.v
VIEWS_SDC = $(VIEWS_DIR)/yee_tile_func.sdc $(VIEWS_DIR)/yee_tile_shift.sdc

.PHONY: views views-timing views-abstract views-check-bad views-clean

views: $(VIEWS_DIR)/yee_tile.gds $(VIEWS_ABSTRACT) $(VIEWS_TIMING) $(VIEWS_SDC)

views-timing: $(VIEWS_TIMING)

views-abstract: $(VIEWS_ABSTRACT)

$(VIEWS_DIR)/yee_tile.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The mode constraints go as they are. They source signoff's sdc.tcl, and on the routed netlist they expect
# ::clock_tree_built set to 1.
$(VIEWS_DIR)/yee_tile_%.sdc: flow/constraints/yee_tile_%.sdc
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/yee_tile_%.lib $(VIEWS_DIR)/yee_tile_%.spef: $(VIEWS_ODB) flow/constraints/yee_tile_func.sdc \
		flow/scripts/views_corner.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) VIEWS_CORNER=$* RUN_SCRIPT=$(abspath flow/scripts/views_corner.tcl) RUN_LOG_NAME_STEM=views_$*
	mv $(VIEWS_WORK)/yee_tile_$*.spef $(VIEWS_WORK)/yee_tile_$*.lib $(VIEWS_DIR)/

# The abstract is handed over only once the check has passed.
$(VIEWS_ABSTRACT) &: $(VIEWS_ODB) flow/scripts/views_abstract.tcl flow/scripts/check_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ORFS) RUN_SCRIPT=$(abspath flow/scripts/views_abstract.tcl) RUN_LOG_NAME_STEM=views_abstract
	tclsh flow/scripts/check_abstract.tcl $(VIEWS_WORK)/yee_tile.lef $(VIEWS_WORK)/yee_tile_reserved.txt
	cp $(VIEWS_WORK)/yee_tile.lef $(VIEWS_WORK)/yee_tile_reserved.txt $(VIEWS_WORK)/yee_tile.v $(VIEWS_DIR)/

# the check must fail on the stock abstract, which blocks M6 and M7 whole
views-check-bad: $(VIEWS_DIR)/yee_tile.lef
	! tclsh flow/scripts/check_abstract.tcl $(VIEWS_WORK)/yee_tile_bloated.lef $(VIEWS_DIR)/yee_tile_reserved.txt \
		> $(VIEWS_WORK)/check_bad.log
	grep -q 'FAIL OBS M6 rect .* reaches the reserved track' $(VIEWS_WORK)/check_bad.log
	grep -q 'FAIL OBS M7 rect' $(VIEWS_WORK)/check_bad.log

views-clean:
	rm -rf $(VIEWS_DIR)
