# Mirror engine: every level, its sign-off and the hand-off views

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
THREADS ?= 8
LEVELS := parity_lane mirror_engine

.PHONY: all test sim model views synth place route final signoff clean

all: final

include mk/sim.mk
include mk/model.mk
include mk/flow.mk

# Sign-off, one level at a time, the lane first because the top's levels check reads its run
signoff: final
	signoff run signoff/parity_lane.toml
	signoff run signoff/mirror_engine.toml

# The checks that every landing must pass (.ci/run)
# The function checks and the physical ones run side by side, four cores each.
CI := $(BUILD)/ci
LANE_RESULTS = $(BUILD)/parity_lane/results/ihp-sg13g2/parity_lane/base
TOP_RESULTS = $(BUILD)/mirror_engine/results/ihp-sg13g2/mirror_engine/base

test:
	$(MAKE) -j2 ci-function ci-physical

ci-function:
	signoff run signoff/parity_lane.toml --only lock,design,bench,mutants --out $(CI)/parity_lane -j 4
	signoff run signoff/mirror_engine.toml --only lock,design,bench,mutants --out $(CI)/mirror_engine -j 4

# The lane through global placement with the flow's own checks, then placed for the
# top's early abstract; the top is synthesized and judged on its netlist
ci-physical:
	$(MAKE) ci-flow THREADS=4
	$(MAKE) parity_lane-place parity_lane-abstract THREADS=4
	signoff run signoff/parity_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(CI)/parity_lane.early -j 4
	$(MAKE) mirror_engine-synth THREADS=4
	signoff run signoff/mirror_engine.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI)/mirror_engine.early -j 4

.PHONY: ci-function ci-physical

clean:
	rm -rf $(BUILD)/*
