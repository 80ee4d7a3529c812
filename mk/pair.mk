# Two engines joined back to back through a delay line, for link restart probes outside CI

SHELL := /bin/bash
BUILD ?= build
PAIR_THREADS ?= 4

ifndef SIM_RTL
.DEFAULT_GOAL := sim-pair
include mk/sim.mk
endif

PAIR_DIR := $(BUILD)/pair
PAIR_BINARY := $(PAIR_DIR)/obj_dir/Vmirror_pair_tb
PAIR_TB := tb/pair/pair_line_pkg.sv tb/pair/pair_link_phy.sv tb/pair/mirror_pair_tb.sv
PAIR_SCENARIOS := 1 2 3

$(PAIR_BINARY): $(SIM_RTL) $(PAIR_TB) mk/pair.mk
	mkdir -p $(PAIR_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module mirror_pair_tb -j $(PAIR_THREADS) -Mdir $(PAIR_DIR)/obj_dir \
	  $(SIM_KIT) $(SIM_RTL) $(PAIR_TB) > $(PAIR_DIR)/build.log 2>&1 \
	  || (tail -40 $(PAIR_DIR)/build.log; exit 1)

# A scenario passes only with its summary line, no failed case and a clean exit
sim-pair: $(PAIR_BINARY)
	@failed=0; \
	for scenario in $(PAIR_SCENARIOS); do \
	  log=$(PAIR_DIR)/scenario_$$scenario.log; \
	  $(PAIR_BINARY) +scenario=$$scenario > $$log 2>&1; status=$$?; \
	  summary=$$(grep '^PROBE SUMMARY' $$log); \
	  if [ $$status -eq 0 ] && [[ "$$summary" == *" failed=0" ]] && ! grep -q -e '^PROBE FAIL' -e '%Error' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "scenario $$scenario: $$result, $${summary:-no summary}"; \
	done; \
	echo "$$failed of $(words $(PAIR_SCENARIOS)) scenarios failed (logs in $(PAIR_DIR))"; \
	test $$failed -eq 0

.PHONY: sim-pair
