# Process antenna ratios against a stricter copy of the kit's antenna deck

BUILD ?= build
THREADS ?= 4
PYTHON_EXE ?= python3

ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_LANE_GDS ?= $(BUILD)/parity_lane/results/ihp-sg13g2/parity_lane/eco/6_final.gds
ANTENNA_TOP_GDS ?= $(BUILD)/mirror_engine/results/ihp-sg13g2/mirror_engine/antenna/6_final.gds
ANTENNA_CHECK = THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) scripts/antenna_strict.sh
ANTENNA_CASES = $(ANTENNA_DIR)/cases

.PHONY: antenna-strict antenna-strict-selftest antenna-strict-parity_lane antenna-strict-mirror_engine

# Both levels
# The kit's deck gives a gate the diode limits when diffusion is anywhere on its net, so it
# passes a gate whose driver is joined only through a higher metal, as at a hardened level's
# edge. The strict copy holds a net at each metal step to the no-diode limit (Ant.b, 200)
# until diffusion is joined to it up to that layer.
antenna-strict:
	@status=0; \
	for level in parity_lane mirror_engine; do \
	  $(MAKE) --no-print-directory antenna-strict-$$level || status=1; \
	done; \
	exit $$status

antenna-strict-parity_lane:
	@$(ANTENNA_CHECK) $(ANTENNA_LANE_GDS) parity_lane $(ANTENNA_DIR)/parity_lane

# The top's places inside the lanes are counted apart: gates of a lane, on nets from the top
# or on the lane's own
antenna-strict-mirror_engine:
	@ANTENNA_BLOCK_CELLS=parity_lane $(ANTENNA_CHECK) $(ANTENNA_TOP_GDS) mirror_engine $(ANTENNA_DIR)/mirror_engine

# Cases with one gate each
# antenna_case: case, expected exit status, rule that must hold an item, deck option
# Exit 1 is a report with items and 2 a check that could not run, so a failing case must
# end in 1 and name its rule.
antenna_case = out=$(ANTENNA_DIR)/selftest/$(1)$(4:--%=.%); \
  $(ANTENNA_CHECK) $(4) $(ANTENNA_CASES)/$(1).gds $(1) $$out; result=$$?; \
  if [ $$result -ne $(2) ]; then \
    echo "$(1): exit $$result, must be $(2)"; status=1; \
  elif [ -n "$(3)" ] && ! grep -q '^ *$(3) *[1-9]' $$out/summary.txt; then \
    echo "$(1): no item in $(3)"; status=1; \
  fi; \
  echo

antenna-strict-selftest:
	$(PYTHON_EXE) tests/cases/antenna/make_cases.py $(ANTENNA_CASES)
	@status=0; \
	$(call antenna_case,bad,1,Ant.b_Metal1); \
	$(call antenna_case,good,0); \
	$(call antenna_case,upper,1,Ant.b_Metal1); \
	echo "The kit's own deck on upper, which it must pass:"; \
	$(call antenna_case,upper,0,,--stock); \
	echo "The bad case with places counted inside a block that it does not hold, which must not run:"; \
	out=$(ANTENNA_DIR)/selftest/bad.blocks; \
	ANTENNA_BLOCK_CELLS=no_such_block $(ANTENNA_CHECK) $(ANTENNA_CASES)/bad.gds bad $$out; result=$$?; \
	if [ $$result -ne 2 ] || ! grep -q "no instance of no_such_block" $$out/summary.txt; then \
	  echo "bad with a block: exit $$result, must be 2 with no instance named"; status=1; \
	fi; \
	echo; \
	if [ $$status -eq 0 ]; then echo "antenna strict selftest: PASS"; else echo "antenna strict selftest: FAIL"; fi; \
	exit $$status

# Bad input of the top's antenna repair (flow/antenna_repair.tcl, mk/antenna_repair.mk): the
# routed lane with one net's wiring removed, which the repair must refuse
ANTENNA_REPAIR_CASE_DIR = $(BUILD)/antenna_repair_case

antenna-repair-bad-input: $(call STAMPS,parity_lane)/final.done
	@mkdir -p $(ANTENNA_REPAIR_CASE_DIR)
	@CASE_DB=$(call results,parity_lane)/6_final.odb CASE_OUT=$(abspath $(ANTENNA_REPAIR_CASE_DIR))/6_1_fill.odb \
	  openroad -exit -no_init -threads $(THREADS) tests/cases/eco_unrouted_net/make_case.tcl \
	  > $(ANTENNA_REPAIR_CASE_DIR)/make_case.log 2>&1 || { tail -5 $(ANTENNA_REPAIR_CASE_DIR)/make_case.log; exit 1; }
	@if $(call orfs_stage,parity_lane,final) FLOW_VARIANT=antenna_case \
	    ANTENNA_DB=$(abspath $(ANTENNA_REPAIR_CASE_DIR))/6_1_fill.odb ANTENNA_SDC=$(call results,parity_lane)/6_final.sdc \
	    ANTENNA_REPAIR_ROUNDS=1 RUN_SCRIPT=$(CURDIR)/flow/antenna_repair.tcl RUN_LOG_NAME_STEM=6_0_antenna run \
	    > $(ANTENNA_REPAIR_CASE_DIR)/repair.log 2>&1; then \
	  echo "antenna-repair-bad-input: the repair passed, but must fail"; exit 1; \
	fi
	@grep -h "removing the wiring\|is not completely routed" $(ANTENNA_REPAIR_CASE_DIR)/make_case.log $(ANTENNA_REPAIR_CASE_DIR)/repair.log
	@grep -q "is not completely routed" $(ANTENNA_REPAIR_CASE_DIR)/repair.log \
	  || { echo "antenna-repair-bad-input: failed for another reason, see $(ANTENNA_REPAIR_CASE_DIR)/repair.log"; exit 1; }
	@echo "antenna-repair-bad-input: failed as expected"

.PHONY: antenna-repair-bad-input
