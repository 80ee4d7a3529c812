# Flat timing of the top with its four lanes, both modes at both corners

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_TIMING_SUMMARY ?= $(FLAT_TIMING_DIR)/summary.txt
FLAT_LANE_RESULTS = $(BUILD)/parity_lane/results/ihp-sg13g2/parity_lane/eco
FLAT_TOP_RESULTS = $(BUILD)/mirror_engine/results/ihp-sg13g2/mirror_engine/antenna

# Views by corner
FLAT_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM = $(BUILD)/kit/RM_IHPSG13_1P_512x64_c2_bm_bist
FLAT_LIBS_slow = $(FLAT_KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(FLAT_SRAM)_slow_1p08V_125C.lib \
  views/mirror_link_phy_slow.lib
FLAT_LIBS_fast = $(FLAT_KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLAT_SRAM)_fast_1p32V_m55C.lib \
  views/mirror_link_phy_fast.lib

# Extraction: maximum RC with the slow views, minimum RC with the fast ones
# The platform's rules (the kit's reference set) are nominal only. Each corner scales
# resistance, coupling and ground capacitance as the kit's own minimum and maximum rule
# sets (libs.tech/librelane/openrcx) differ from their nominal one once extracted. Those
# sets are not used themselves, because their nominal one gives twice the capacitance.
FLAT_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
FLAT_RC_slow = 1.016 1.107 1.133
FLAT_RC_fast = 0.984 0.881 0.867

# Functional mode
# The mode file holds scan_en low itself. The case is repeated here so that a mode file
# that left it free would still be timed as in functional operation.
FLAT_CASE_func = scan_en 0
FLAT_CASE_shift =

# The top's netlist and parasitics
# FLAT_TIMING_TOP = placed is for developing this flow before the top is routed: it
# times the top's placed database (FLAT_TOP_PLACED_DB) with parasitics estimated from
# placement and ideal clocks, which is no result for sign-off.
FLAT_TIMING_TOP ?= final
FLAT_TOP_PLACED_DB ?= $(BUILD)/mirror_engine/results/ihp-sg13g2/mirror_engine/base/3_place.odb
ifeq ($(FLAT_TIMING_TOP),final)
FLAT_TOP_SPEF_slow = $(FLAT_TIMING_DIR)/parasitics/mirror_engine.slow.spef
FLAT_TOP_SPEF_fast = $(FLAT_TIMING_DIR)/parasitics/mirror_engine.fast.spef
FLAT_PROPAGATED = 1
FLAT_TOP_NOTE = final database, extracted parasitics, propagated clocks
else ifeq ($(FLAT_TIMING_TOP),placed)
FLAT_TOP_SPEF_slow = $(FLAT_TIMING_DIR)/placed/mirror_engine.spef
FLAT_TOP_SPEF_fast = $(FLAT_TOP_SPEF_slow)
FLAT_PROPAGATED = 0
FLAT_TOP_NOTE = DEVELOPMENT ONLY, placed $(FLAT_TOP_PLACED_DB), estimated parasitics, ideal clocks
else
$(error FLAT_TIMING_TOP is final or placed)
endif
FLAT_LANE_SPEF_slow = $(FLAT_TIMING_DIR)/parasitics/parity_lane.slow.spef
FLAT_LANE_SPEF_fast = $(FLAT_TIMING_DIR)/parasitics/parity_lane.fast.spef

# Inputs of the flow's stages
$(FLAT_LANE_RESULTS)/6_final.odb $(FLAT_TOP_RESULTS)/6_final.odb $(FLAT_TOP_PLACED_DB):
	@echo "flat timing: missing $@"; exit 1

# Parasitics and netlist of each level
# Each netlist is written from the same database as its parasitics (scripts/level_parasitics.tcl).
$(FLAT_TIMING_DIR)/parasitics/parity_lane.%.spef: $(FLAT_LANE_RESULTS)/6_final.odb scripts/level_parasitics.tcl mk/sta.mk
	@mkdir -p $(@D)
	PARASITICS_DB=$< PARASITICS_RULES=$(FLAT_RULES) PARASITICS_RC="$(FLAT_RC_$*)" PARASITICS_SPEF=$@ \
	  PARASITICS_NETLIST=$(@:.spef=.v) \
	  openroad -exit -no_init -threads $(THREADS) scripts/level_parasitics.tcl > $(@:.spef=.log) 2>&1

$(FLAT_TIMING_DIR)/parasitics/mirror_engine.%.spef: $(FLAT_TOP_RESULTS)/6_final.odb scripts/level_parasitics.tcl mk/sta.mk
	@mkdir -p $(@D)
	PARASITICS_DB=$< PARASITICS_RULES=$(FLAT_RULES) PARASITICS_RC="$(FLAT_RC_$*)" PARASITICS_SPEF=$@ \
	  PARASITICS_NETLIST=$(@:.spef=.v) \
	  openroad -exit -no_init -threads $(THREADS) scripts/level_parasitics.tcl > $(@:.spef=.log) 2>&1

$(FLAT_TIMING_DIR)/placed/mirror_engine.spef: $(FLAT_TOP_PLACED_DB) scripts/level_parasitics.tcl
	@mkdir -p $(@D)
	PARASITICS_DB=$< PARASITICS_RULES= PARASITICS_SPEF=$@ PARASITICS_NETLIST=$(@:.spef=.v) \
	  PARASITICS_LIBS="$(FLAT_LIBS_slow)" FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(THREADS) scripts/level_parasitics.tcl > $(@:.spef=.log) 2>&1

# One session: $(1) mode, $(2) corner, $(3) constraints, $(4) output stem
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_CASE="$(FLAT_CASE_$(1))" \
  FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_SPEF_$(2):.spef=.v) FLAT_LANE_NETLIST=$(FLAT_LANE_SPEF_$(2):.spef=.v) \
  FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_PART=$(4).part FLAT_REPORT=$(4).paths \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(4).log 2>&1

# A session that stops without its part of the summary fails like one that misses timing.
flat_run = echo "flat timing: $(1) $(2)"; rm -f $(3).part; \
  $(call flat_session,$(1),$(2),constraints/mirror_engine.$(1).sdc,$(3)) || status=1; \
  test -s $(3).part || { echo "$(1) $(2)  FAIL session stopped, see $(3).log" > $(3).part; status=1; };

FLAT_SESSIONS = func.slow func.fast shift.slow shift.fast
FLAT_SPEFS = $(foreach corner,slow fast,$(FLAT_TOP_SPEF_$(corner)) $(FLAT_LANE_SPEF_$(corner)))

# Sign-off times one level at a time, with the lane as a Liberty view at the top, so the
# paths and the clock skew across the lane boundary are seen only here. Each mode and
# corner is a session of its own, so that corners never mix. Every session runs, and the
# summary collects them.
flat-timing: $(FLAT_SPEFS)
	@mkdir -p $(FLAT_TIMING_DIR)
	@status=0; \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_run,$(basename $(session)),$(subst .,,$(suffix $(session))),$(FLAT_TIMING_DIR)/$(session))) \
	{ \
	  echo "Flat timing of mirror_engine with its four parity_lane instances (mk/sta.mk)"; \
	  echo "top: $(FLAT_TOP_NOTE)"; \
	  echo "lane: final database, extracted parasitics"; \
	  echo "func holds $(FLAT_CASE_func); slack and late clock arrival at register clock pins in ns"; \
	  echo; \
	  cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_TIMING_DIR)/$(session).part); \
	  echo; \
	  if [ $$status = 0 ]; then echo "flat timing PASS"; else echo "flat timing FAIL"; fi; \
	} > $(FLAT_TIMING_SUMMARY); \
	cat $(FLAT_TIMING_SUMMARY); \
	exit $$status

# Bad input: functional constraints with a 1 ns core_clk, which must fail on slack
FLAT_BAD_CASE = tests/cases/flat_timing_short_period

flat-timing-bad-input: $(FLAT_TOP_SPEF_slow) $(FLAT_LANE_SPEF_slow)
	@mkdir -p $(FLAT_TIMING_DIR)/bad_input
	@stem=$(FLAT_TIMING_DIR)/bad_input/func.slow; rm -f $$stem.part; \
	if $(call flat_session,func,slow,$(FLAT_BAD_CASE)/mirror_engine.func.sdc,$$stem); then \
	  echo "flat-timing-bad-input: the 1 ns clock passed"; exit 1; \
	fi; \
	cat $$stem.part; \
	grep -q "FAIL setup WNS -" $$stem.part || { echo "flat-timing-bad-input: failed for another reason, see $$stem.log"; exit 1; }; \
	echo "flat-timing-bad-input: failed on slack as expected"

.PHONY: flat-timing flat-timing-bad-input
