# Reset-domain crossings on the top's RTL: registers loading from logic cleared at once by a reset that does not clear them

SHELL := /bin/bash
BUILD ?= build

RDC_DIR ?= $(BUILD)/rdc
RDC_THREADS ?= 2
RDC_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RDC_LIBERTY := views/mirror_link_phy_typ.lib \
  $(RDC_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
RDC_CHECK = /usr/bin/python3 scripts/reset_crossings.py --threads $(RDC_THREADS)

# Top with test_mode and scan_en at 0
# The SRAM and the PHY are black boxes from their Liberty views. The lanes are read from
# their RTL, so that their flops are judged as well.
reset-crossings:
	@mkdir -p $(RDC_DIR)
	@start=$$(date +%s); \
	$(RDC_CHECK) --design designs/mirror_engine.json $(addprefix --liberty ,$(RDC_LIBERTY)) \
	  --out $(RDC_DIR) 2>&1 | tee $(RDC_DIR)/run.log; status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -qx 'RDC PASS' $(RDC_DIR)/run.log; then \
	  echo "reset-crossings: pass, run $$seconds s"; \
	else \
	  echo "reset-crossings: FAIL (exit $$status, report in $(RDC_DIR)), run $$seconds s"; exit 1; \
	fi

# Kept register behind a port reset and an edge-reset register over one cleared at once, which
# must fail, and the kept register behind the port reset at edges, which must pass
RDC_CASE := tests/cases/rdc_kept_register
RDC_CASE_DIR := $(RDC_DIR)/cases
RDC_CASE_CHECK = $(RDC_CHECK) --design $(RDC_CASE)/design.json --tie test_mode

rdc-bad-input: $(RDC_CASE)/kept_register.sv $(RDC_CASE)/design.json
	@mkdir -p $(RDC_CASE_DIR)
	@$(RDC_CASE_CHECK) --top kept_register_bad --out $(RDC_CASE_DIR)/bad > $(RDC_CASE_DIR)/bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then cat $(RDC_CASE_DIR)/bad.log; echo "rdc-bad-input: passed, but must fail"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -qx 'RDC FAIL' $(RDC_CASE_DIR)/bad.log \
	  || ! grep -qx 'u_counter.kept_count' $(RDC_CASE_DIR)/bad.log; then \
	  cat $(RDC_CASE_DIR)/bad.log; echo "rdc-bad-input: failed for another reason"; exit 1; \
	fi
	@$(RDC_CASE_CHECK) --top kept_register_good --out $(RDC_CASE_DIR)/good > $(RDC_CASE_DIR)/good.log 2>&1 \
	  && grep -qx 'RDC PASS' $(RDC_CASE_DIR)/good.log \
	  || { cat $(RDC_CASE_DIR)/good.log; echo "rdc-bad-input: the edge-reset variant did not pass"; exit 1; }
	@$(RDC_CASE_CHECK) --top kept_register_leak --out $(RDC_CASE_DIR)/leak > $(RDC_CASE_DIR)/leak.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qx 'RDC FAIL' $(RDC_CASE_DIR)/leak.log || ! grep -qx 'running' $(RDC_CASE_DIR)/leak.log; then \
	  cat $(RDC_CASE_DIR)/leak.log; echo "rdc-bad-input: the edge-reset register over a register cleared at once was not listed"; exit 1; \
	fi
	@grep -h '^summary' $(RDC_CASE_DIR)/bad.log $(RDC_CASE_DIR)/good.log $(RDC_CASE_DIR)/leak.log
	@echo "rdc-bad-input: u_counter.kept_count and running listed as expected, and the edge-reset variant passes"

.PHONY: reset-crossings rdc-bad-input
