# The bench against RTL with a known fault, outside CI. Each patch in tests/cases goes onto a copy of rtl/, and its
# run must not pass. It must end in BENCH FAIL, or fail the RTL assertion that the case names.
BAD_BUILD ?= build/bench_bad
BAD_CASES := current_ready_late field_write_in_reset unread_write_in_reset fields_buffer_short fields_valid_held \
	halo_valid_held current_room_late response_change_in_reset run_end_early

# the fault, and the run that must see it
current_ready_late_RUN := +test=workload
field_write_in_reset_RUN := +test=core_reset
unread_write_in_reset_RUN := +test=core_reset +write_check
fields_buffer_short_RUN := +test=port_stalls +seed=1
fields_valid_held_RUN := +test=workload
halo_valid_held_RUN := +test=workload
current_room_late_RUN := +test=workload
response_change_in_reset_RUN := +test=core_reset
run_end_early_RUN := +test=workload

# what the log must show, where it is an RTL assertion and not the bench
fields_buffer_short_SEEN := Assertion failed in .*fields_overflow
fields_valid_held_SEEN := Assertion failed in .*fields_valid_slot
halo_valid_held_SEEN := Assertion failed in .*halo_valid_slot
current_room_late_SEEN := Assertion failed in .*capture_into_full
run_end_early_SEEN := Assertion failed in .*idle_outputs_sent

# checks that only the extra bench holds
unread_write_in_reset_FILES := tb/yee_tile_write_check.sv
response_change_in_reset_FILES := tb/yee_tile_response_check.sv

BAD_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BAD_MODELS := sim/fakeram_256x128.v sim/fakeregfile_32x46.v sim/ICGx1_ASAP7_75t_R.v

.PHONY: bench-bad

bench-bad: $(BAD_CASES:%=$(BAD_BUILD)/%.failed)

$(BAD_BUILD)/%.failed: tests/cases/%.patch tb/yee_tile_tb.sv tb/yee_tile_write_check.sv tb/yee_tile_response_check.sv \
		$(BAD_MODELS)
	rm -rf $(BAD_BUILD)/$* $@
	mkdir -p $(BAD_BUILD)/$*
	cp -r rtl $(BAD_BUILD)/$*/rtl
	patch -d $(BAD_BUILD)/$* -p1 --no-backup-if-mismatch < $<
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		--timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BAD_BUILD)/$*/obj \
		--top-module yee_tile_tb $(BAD_MODELS) $(addprefix $(BAD_BUILD)/$*/,$(BAD_RTL)) tb/yee_tile_tb.sv $($*_FILES) \
		> $(BAD_BUILD)/$*.build.log 2>&1
	$(BAD_BUILD)/$*/obj/Vyee_tile_tb $($*_RUN) > $(BAD_BUILD)/$*.log 2>&1 || true
	@if grep -q '$(or $($*_SEEN),^BENCH FAIL)' $(BAD_BUILD)/$*.log && ! grep -q '^BENCH PASS' $(BAD_BUILD)/$*.log; then \
		grep -m 3 '$(or $($*_SEEN),^BENCH FAIL)' $(BAD_BUILD)/$*.log; touch $@; echo "bench-bad $*: failed as it must"; \
	else tail -5 $(BAD_BUILD)/$*.log; echo "bench-bad $*: the run did not fail"; exit 1; fi
