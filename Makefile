# Mirror engine: every level, its sign-off and the hand-off views

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
THREADS ?= 8
LEVELS := parity_lane mirror_engine

.PHONY: all test sim model views synth place route final signoff clean

all: final

include mk/sim.mk
include mk/pair.mk
include mk/model.mk
include mk/flow.mk
include mk/dft.mk
include mk/power.mk
include mk/sta.mk
include mk/xcheck.mk
include mk/rdc.mk
include mk/eco.mk
include mk/route_repair.mk
include mk/antenna_repair.mk
include mk/antenna.mk
include mk/handoff.mk

# Sign-off and the project's own checks of the layout
# The lane's sign-off run comes first, because the top's levels check reads it; it and the
# lane's own checks (utilization by the plan's definition on its final layout, idle power
# ratio, strict antenna ratios of its GDS) run as soon as the lane's ECO round is done,
# beside the top's layout. Once the top is final, its sign-off run and its own checks run
# side by side: scan shift through every chain of both final netlists, the four-state reset
# check, the top's idle power ratio, the PHY supply straps' current, the flat timing across
# the hierarchy and the strict antenna ratios of the top's GDS. Each step leaves its exit
# status in SIGNOFF_STATUS and runs even when an earlier one failed; the summary lists every
# step, counts a step without a status as failed, and the target fails if any step did.
LANE_CHECKS := check-lane-utilization power-lane antenna-strict-parity_lane
TOP_CHECKS := scan-shift xcheck power-top supply-current flat-timing antenna-strict-mirror_engine
SIGNOFF_STEPS := signoff-parity_lane $(LANE_CHECKS) signoff-mirror_engine $(TOP_CHECKS)
SIGNOFF_STATUS = $(BUILD)/signoff_status

# Each level's run records its figures in runs/signoff.csv. The lane's run has four cores
# beside the top's layout; the top's has ten, since its drc group is most of it (88 minutes
# with ten in run H), beside its own checks at THREADS.
SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 10

# step: command, step name
signoff_step = @mkdir -p $(SIGNOFF_STATUS); echo "=== $(2) from $$(date +%T)"; \
  $(1); status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(2); echo "=== $(2) exit $$status at $$(date +%T)"

signoff-lane-steps: $(LANE_FINAL_STAMP)
	$(call signoff_step,signoff run signoff/parity_lane.toml --record -j $(SIGNOFF_JOBS),signoff-parity_lane)
	@for check in $(LANE_CHECKS); do \
	  echo "=== $$check from $$(date +%T)"; $(MAKE) --no-print-directory $$check; status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/$$check; echo "=== $$check exit $$status at $$(date +%T)"; \
	done

signoff-top-run: final signoff-lane-steps
	$(call signoff_step,signoff run signoff/mirror_engine.toml --record -j $(TOP_SIGNOFF_JOBS),signoff-mirror_engine)

signoff-top-checks: final signoff-lane-steps
	@for check in $(TOP_CHECKS); do \
	  echo "=== $$check from $$(date +%T)"; $(MAKE) --no-print-directory $$check; status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/$$check; echo "=== $$check exit $$status at $$(date +%T)"; \
	done

.PHONY: signoff-lane-steps signoff-top-run signoff-top-checks signoff-summary

# Three jobs: the lane's steps beside the top's layout, then the top's run beside its checks
signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) -k -j3 signoff-top-run signoff-top-checks; $(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@failed=0; echo "Sign-off and own checks (status in $(SIGNOFF_STATUS))"; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_STATUS)/$$step ]; then status=$$(cat $(SIGNOFF_STATUS)/$$step); else status="not run"; fi; \
	  if [ "$$status" = 0 ]; then verdict=pass; else verdict="FAIL ($$status)"; failed=1; fi; \
	  printf '  %-30s %s\n' $$step "$$verdict"; \
	done; \
	exit $$failed

# The checks that every landing must pass (.ci/run)
# The function checks and the physical ones run side by side, four cores each.
CI := $(BUILD)/ci
LANE_RESULTS = $(BUILD)/parity_lane/results/ihp-sg13g2/parity_lane/base
TOP_RESULTS = $(BUILD)/mirror_engine/results/ihp-sg13g2/mirror_engine/base

test:
	$(MAKE) -j2 ci-function ci-physical

ci-function:
	signoff run signoff/parity_lane.toml --only lock,design,bench,mutants,coverage --out $(CI)/parity_lane -j 4
	signoff run signoff/mirror_engine.toml --only lock,design,bench,mutants,coverage --out $(CI)/mirror_engine -j 4
	$(MAKE) --no-print-directory reset-crossings rdc-bad-input RDC_DIR=$(CI)/rdc

# The lane through global placement with the flow's own checks, then placed for the
# top's early abstract; the top is synthesized and judged on its netlist. The placed
# lane's floorplan, utilization and bank halos included, is judged last, so that a miss
# there still leaves the other steps' results.
ci-physical:
	$(MAKE) ci-flow THREADS=4
	$(MAKE) views-sdc-bad-input
	$(MAKE) scan-trace-bad-input
	$(MAKE) parity_lane-place parity_lane-early-abstract THREADS=4
	$(MAKE) floorplan-bad-input
	signoff run signoff/parity_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(CI)/parity_lane.early -j 4
	$(MAKE) mirror_engine-synth THREADS=4 TOP_THREADS=4 LANE_VIEWS_STAMP=$(BUILD)/parity_lane/stamps/early_abstract.done
	signoff run signoff/mirror_engine.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI)/mirror_engine.early -j 4
	$(MAKE) check-lane-placement

.PHONY: ci-function ci-physical

clean:
	rm -rf $(BUILD)/*

# Layout pictures of the placed levels for runs/ and the README
PICTURE_LEFS = $(abspath $(LANE_RESULTS))/parity_lane.lef $(abspath views/mirror_link_phy.lef)

pictures:
	mkdir -p $(BUILD)/pictures
	for level in parity_lane mirror_engine; do \
	  DB=$(BUILD)/$$level/results/ihp-sg13g2/$$level/base/3_place.odb DEF=$(BUILD)/pictures/$$level.def \
	    openroad -exit -no_init <(echo 'read_db $$::env(DB); write_def $$::env(DEF)') || exit 1; \
	  DEF=$(BUILD)/pictures/$$level.def PNG=runs/$$level.place.png EXTRA_LEFS="$(PICTURE_LEFS)" \
	    klayout -b -r scripts/layout_picture.py || exit 1; \
	done
	DEF=$(BUILD)/pictures/mirror_engine.def PNG=runs/mirror_engine.place.small.png WIDTH=480 HEIGHT=300 \
	  EXTRA_LEFS="$(PICTURE_LEFS)" klayout -b -r scripts/layout_picture.py

# Layout pictures of the final levels, from the DEF that each one's final stage writes
route-pictures:
	DEF=$(LANE_FINAL)/6_final.def PNG=runs/parity_lane.route.png \
	  EXTRA_LEFS="$(PICTURE_LEFS)" klayout -b -r scripts/layout_picture.py
	DEF=$(TOP_FINAL)/6_final.def PNG=runs/mirror_engine.route.png \
	  EXTRA_LEFS="$(PICTURE_LEFS)" klayout -b -r scripts/layout_picture.py
	DEF=$(TOP_FINAL)/6_final.def PNG=runs/mirror_engine.route.small.png WIDTH=480 HEIGHT=300 \
	  EXTRA_LEFS="$(PICTURE_LEFS)" klayout -b -r scripts/layout_picture.py

.PHONY: pictures route-pictures
