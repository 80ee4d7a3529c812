# Physical flow: PHY views, then each level through OpenROAD-flow-scripts, stage by stage
#
# A stage runs again only when the content of its inputs changed. Each stage has a sum
# of its input files and of the previous stage's database, rewritten only when it
# differs, so make's dates follow content rather than the checkout's file times.

FLOW_HOME ?= /opt/orfs/flow
FLOW_STAGES := synth floorplan place cts route final
STAMPS = $(BUILD)/$(1)/stamps

# Threads of each level's flow
# The top runs on 14 of the machine's 15 cores, since its detailed route is most of a
# build (3.5 hours at 8 threads in run F, 1.5 hours at 10 in runs/18); the lane runs at
# THREADS beside other work. Each count is fixed, so that a stage repeats exactly.
TOP_THREADS ?= 14
level_threads = $(if $(filter mirror_engine,$(1)),$(TOP_THREADS),$(THREADS))

# ORFS for one level, with its own work area under build/
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(BUILD))/$(1) \
  NUM_CORES=$(call level_threads,$(1))
results = $(abspath $(BUILD))/$(1)/results/ihp-sg13g2/$(1)/base

# PHY views
PHY_VIEWS := views/mirror_link_phy.lef $(foreach corner,slow typ fast,views/mirror_link_phy_$(corner).lib)

views: $(PHY_VIEWS)

$(PHY_VIEWS) &: views/make_phy_views.py
	/usr/bin/python3 views/make_phy_views.py

# Run-time copies of the SRAM views with a usable output load limit
KIT_SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(BUILD)/kit/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  *: "6.4e-14"/max_capacitance : 0.064/' $< > $@

# Inputs of each stage
# A level's settings reach every stage, so each stage sums them along with its own hooks.
include flow/parity_lane/sources.mk flow/mirror_engine/sources.mk
SETTINGS = flow/common.mk flow/$(1)/config.mk
PLACE_HOOKS = flow/post_global_place.tcl flow/scan_stitch.tcl flow/flow_checks.tcl flow/release_fences.tcl flow/place_repair.tcl

parity_lane_synth_inputs = $(KIT_SRAM_LIBS) constraints/parity_lane.func.sdc flow/parity_lane/flow.sdc \
  constraints/parity_lane.shift.sdc flow/parity_lane/sources.mk $(PARITY_LANE_SOURCES)
parity_lane_floorplan_inputs = flow/make_tracks.tcl flow/fastroute.tcl flow/tapcell.tcl \
  flow/scan_replace.tcl $(wildcard flow/parity_lane/macros.tcl flow/parity_lane/pdn.tcl)
parity_lane_place_inputs = $(PLACE_HOOKS) $(wildcard flow/parity_lane/pins.tcl)
parity_lane_cts_inputs = flow/backend.mk flow/post_cts.tcl flow/clock_fanout.tcl
parity_lane_route_inputs = flow/backend.mk flow/global_route.tcl flow/parity_lane/pre_global_route.tcl \
  flow/block_antennas.tcl
parity_lane_final_inputs = flow/backend.mk

# The top's synthesis reads the lane as a black box, so only the lane's ports reach its
# netlist (rtl/parity_lane.sv). Its database takes the lane's abstract, though, and every
# later stage starts from that database, so the abstract is an input of synthesis. The
# clock tree and later stages read the lane's timing views too. The views come from the routed lane
# (abstract.done), or from the placed lane where LANE_VIEWS_STAMP names early_abstract.done
# (CI, and a top placed while the lane is routed). Both abstracts are written with every
# occupied layer obstructed, so they agree wherever the pins agree.
LANE_VIEWS_STAMP ?= $(BUILD)/parity_lane/stamps/abstract.done
LANE_LEF = $(call results,parity_lane)/parity_lane.lef
LANE_LIBS = $(foreach corner,slow fast typ,$(call results,parity_lane)/parity_lane_$(corner).lib)
$(LANE_LEF) $(LANE_LIBS): | $(LANE_VIEWS_STAMP) ;
mirror_engine_synth_inputs = $(KIT_SRAM_LIBS) $(PHY_VIEWS) constraints/mirror_engine.func.sdc flow/mirror_engine/flow.sdc \
  constraints/mirror_engine.shift.sdc flow/mirror_engine/sources.mk $(MIRROR_ENGINE_SOURCES) \
  rtl/parity_lane.sv $(LANE_LEF)
mirror_engine_floorplan_inputs = $(LANE_LEF) flow/make_tracks.tcl flow/fastroute.tcl flow/tapcell.tcl \
  flow/scan_replace.tcl $(wildcard flow/mirror_engine/macros.tcl flow/mirror_engine/pdn.tcl \
  flow/mirror_engine/phy_supply.tcl)
mirror_engine_place_inputs = $(PLACE_HOOKS) flow/share_ties.tcl flow/mirror_engine/pre_resize.tcl $(wildcard flow/mirror_engine/pins.tcl) \
  flow/mirror_engine/corner_blockages.tcl flow/mirror_engine/pre_global_place.tcl flow/mirror_engine/capture_rows.tcl flow/mirror_engine/clock_muxes.tcl \
  flow/mirror_engine/post_detail_place.tcl flow/mirror_engine/legalize.tcl
mirror_engine_cts_inputs = $(LANE_LIBS) flow/backend.mk flow/post_cts.tcl flow/clock_fanout.tcl flow/mirror_engine/post_cts.tcl flow/mirror_engine/legalize.tcl \
  flow/mirror_engine/pre_cts.tcl flow/mirror_engine/clock_trunks.tcl flow/mirror_engine/scan_clock_trunk.tcl \
  flow/mirror_engine/capture_clock.tcl
mirror_engine_route_inputs = flow/backend.mk flow/global_route.tcl flow/mirror_engine/pre_global_route.tcl \
  flow/block_antennas.tcl flow/mirror_engine/legalize.tcl
mirror_engine_final_inputs = flow/backend.mk flow/mirror_engine/serial_wires.tcl flow/mirror_engine/legalize.tcl

# ORFS targets that run a stage without looking at dates
orfs_synth = do-yosys-canonicalize do-yosys do-1_synth
orfs_floorplan = do-floorplan
orfs_place = do-place
orfs_cts = do-cts
orfs_route = do-route
orfs_final = do-finish do-gds
# Each stage hands on a database and the constraints that it wrote beside it, and a
# stage's stamp sums both, so a change of constraints alone reaches the next stage.
database_synth = 1_synth.odb 1_synth.sdc
database_floorplan = 2_floorplan.odb 2_floorplan.sdc
database_place = 3_place.odb 3_place.sdc
database_cts = 4_cts.odb 4_cts.sdc
database_route = 5_route.odb 5_route.sdc
database_final = 6_final.odb 6_final.sdc

previous_floorplan = synth
previous_place = floorplan
previous_cts = place
previous_route = cts
previous_final = route

.PHONY: content-check
content-check:

# A level may give the clock tree and the later stages settings of their own in
# flow/<level>/backend.mk, which includes the level's config.mk, and the final stage
# settings in flow/<level>/final.mk, which includes backend.mk. Those stages then read
# them as their configuration, and they are among their inputs.
BACKEND_STAGES = cts route final
stage_files = $(if $(filter $(BACKEND_STAGES),$(2)),$(wildcard flow/$(1)/backend.mk)) \
  $(if $(filter final,$(2)),$(wildcard flow/$(1)/final.mk))
stage_config = $(or $(lastword $(call stage_files,$(1),$(2))),flow/$(1)/config.mk)
orfs_stage = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(call stage_config,$(1),$(2)) \
  WORK_HOME=$(abspath $(BUILD))/$(1) \
  NUM_CORES=$(call level_threads,$(1))

# One stage of one level: $(1) level, $(2) stage
define flow_stage
$(call STAMPS,$(1))/$(2).sum: content-check $(call SETTINGS,$(1)) $$($(1)_$(2)_inputs) \
  $(call stage_files,$(1),$(2)) $(if $(previous_$(2)),$(call STAMPS,$(1))/$(previous_$(2)).done)
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out content-check,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call STAMPS,$(1))/$(2).done: $(call STAMPS,$(1))/$(2).sum
	$(call orfs_stage,$(1),$(2)) $(orfs_$(2))
	cd $(call results,$(1)) && sha256sum $(database_$(2)) > $(abspath $(call STAMPS,$(1)))/$(2).done
$(if $(filter mirror_engine-synth,$(1)-$(2)),$(call STAMPS,$(1))/$(2).done: | $$(LANE_VIEWS_STAMP))

$(1)-$(2): $(call STAMPS,$(1))/$(2).done
.PHONY: $(1)-$(2)
endef

$(foreach level,parity_lane mirror_engine,$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))

# Abstract and timing views of the lane for the top, one session a corner so that each
# view keeps its own corner's clock-to-output. The routed lane's views serve the top's
# layout; the placed lane's early views serve CI, which synthesizes the top without
# routing the lane (LANE_VIEWS_STAMP). Both write the same files.
# The lane's final layout is the ECO round's (LANE_FINAL, mk/eco.mk) on the routed lane:
# its views are written beside it and copied to where the top reads them.
LANE_FINAL = $(BUILD)/parity_lane/results/ihp-sg13g2/parity_lane/eco
LANE_FINAL_STAMP = $(BUILD)/parity_lane/stamps/eco.done

# The top's final layout is its ECO round's on the routed top, with the routing repair
# behind the round where it left violations (mk/route_repair.mk), after the antenna repair
# on the round's result (mk/antenna_repair.mk)
TOP_FINAL = $(BUILD)/mirror_engine/results/ihp-sg13g2/mirror_engine/antenna
TOP_FINAL_STAMP = $(BUILD)/mirror_engine/stamps/antenna.done
LANE_VIEW_FILES = $(foreach file,parity_lane.lef parity_lane_slow.lib parity_lane_fast.lib parity_lane_typ.lib,$(call results,parity_lane)/$(file))

#
# write_timing_model counts the clock port's driving cell into every arc, which the top's
# own clock tree then drives a second time, so the views come from the stage's constraints
# without the driving cell on core_clk: a copy named <stage>_views beside the stage's
# database (scripts/views_sdc.sh), which ORFS's abstract script then reads. The mode
# constraints keep the driving cell, since sign-off's sdc check asks for one on every
# input.
views_source = scripts/views_sdc.sh $(1) $(2) core_clk

$(BUILD)/parity_lane/stamps/abstract.done: $(LANE_FINAL_STAMP) scripts/views_sdc.sh
	$(call views_source,$(LANE_FINAL),6_final)
	for corner in slow fast typ; do \
	  $(call orfs,parity_lane) FLOW_VARIANT=$(notdir $(LANE_FINAL)) ABSTRACT_SOURCE=6_views \
	    CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	cp $(addprefix $(LANE_FINAL)/,$(notdir $(LANE_VIEW_FILES))) $(call results,parity_lane)/
	sha256sum $(LANE_VIEW_FILES) > $@

$(BUILD)/parity_lane/stamps/early_abstract.done: $(BUILD)/parity_lane/stamps/place.done scripts/views_sdc.sh
	$(call views_source,$(call results,parity_lane),3_place)
	for corner in slow fast typ; do \
	  $(call orfs,parity_lane) ABSTRACT_SOURCE=3_views CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	sha256sum $(LANE_VIEW_FILES) > $@

# Bad input: constraints without the clock port's driving cell, which the script must refuse
views-sdc-bad-input: scripts/views_sdc.sh tests/cases/views_sdc/3_place.sdc
	rm -rf $(BUILD)/views_sdc_case && mkdir -p $(BUILD)/views_sdc_case
	cp tests/cases/views_sdc/3_place.sdc $(BUILD)/views_sdc_case/
	touch $(BUILD)/views_sdc_case/3_place.odb
	scripts/views_sdc.sh $(BUILD)/views_sdc_case 3_place core_clk; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "views-sdc-bad-input: refused as expected"; \
	  else echo "views-sdc-bad-input: exit $$status, expected 1"; exit 1; fi
.PHONY: views-sdc-bad-input

parity_lane-abstract: $(BUILD)/parity_lane/stamps/abstract.done
parity_lane-early-abstract: $(BUILD)/parity_lane/stamps/early_abstract.done
.PHONY: parity_lane-abstract parity_lane-early-abstract

# CI: the lane through global placement
# Synthesis and the floorplan are the full flow's stages. Global placement ends in the
# flow's checks (flow/flow_checks.tcl) with the functional constraints, and the same checks
# then run on the placed lane with the shift constraints, in a session of their own. An
# unconstrained endpoint, a constraint that matches nothing, an illegal macro, an
# unconnected supply or a miss of the floorplan and scan targets fails the target.
# Utilization and the bank halos wait for the legalized lane (check-lane-placement).
CI_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(abspath $(BUILD))/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
CI_HALO = $(shell sed -n 's/^export MACRO_HALO = //p' flow/common.mk)

ci-flow: $(call STAMPS,parity_lane)/floorplan.done $(PLACE_HOOKS) flow/parity_lane/pins.tcl
	$(call orfs,parity_lane) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	CHECK_DB=$(call results,parity_lane)/3_3_place_gp.odb CHECK_LIBS="$(CI_LIBS)" MACRO_HALO=$(CI_HALO) \
	  CHECK_SDC=$(abspath constraints/parity_lane.shift.sdc) \
	  openroad -exit -no_init -threads $(THREADS) flow/flow_checks.tcl
	CHECK_LEVEL=parity_lane CHECK_STAGE=global CHECK_DB=$(call results,parity_lane)/3_3_place_gp.odb \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
.PHONY: ci-flow


# Floorplan and scan targets on each level's placed database
check-floorplan: $(call STAMPS,parity_lane)/place.done $(call STAMPS,mirror_engine)/place.done
	for level in parity_lane mirror_engine; do \
	  CHECK_LEVEL=$$level CHECK_STAGE=placed \
	    CHECK_DB=$(abspath $(BUILD))/$$level/results/ihp-sg13g2/$$level/base/3_place.odb \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl || exit 1; \
	done
.PHONY: check-floorplan

# The lane alone on its legalized placement, utilization and bank halos included (CI)
# A utilization miss that signoff/pending lists under lane_utilization is printed as open
# and lets CI go on, as sign-off treats its own pending rows. Any other failure, or a
# script that stops without FAIL lines, fails the target.
PLACEMENT_LOG = $(BUILD)/check_lane_placement.log

check-lane-placement: $(call STAMPS,parity_lane)/place.done
	@CHECK_LEVEL=parity_lane CHECK_STAGE=placed CHECK_DB=$(call results,parity_lane)/3_place.odb \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(PLACEMENT_LOG) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SKIP)|^check_floorplan' $(PLACEMENT_LOG); \
	  if [ $$status -ne 0 ]; then \
	    failed=$$(awk '$$1 == "FAIL" {print $$2}' $(PLACEMENT_LOG) | sort -u | tr '\n' ' '); \
	    if [ "$$failed" = "utilization " ] && grep -q '^lane_utilization ' signoff/pending; then \
	      echo "check-lane-placement: OPEN, the utilization miss stands in signoff/pending (lane_utilization)"; \
	    else \
	      echo "check-lane-placement: FAIL (exit $$status, failed rules: $${failed:-none printed})"; exit 1; \
	    fi; \
	  fi
.PHONY: check-lane-placement

# Bad input: the placed lane with one cell moved into a bank's halo and a copy of every
# other logic cell. The copies take the lane to about 80%, so a figure of 60% or more
# tells their miss apart from any miss of the lane itself.
FLOORPLAN_CASE = tests/cases/lane_grown_into_halo
FLOORPLAN_CASE_DIR = $(BUILD)/floorplan_case

floorplan-bad-input: $(call STAMPS,parity_lane)/place.done $(FLOORPLAN_CASE)/make_case.tcl
	@rm -rf $(FLOORPLAN_CASE_DIR) && mkdir -p $(FLOORPLAN_CASE_DIR)
	@CASE_DB=$(call results,parity_lane)/3_place.odb CASE_OUT=$(abspath $(FLOORPLAN_CASE_DIR))/3_place.odb \
	  openroad -exit -no_init -threads $(THREADS) $(FLOORPLAN_CASE)/make_case.tcl > $(FLOORPLAN_CASE_DIR)/make_case.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_CASE_DIR)/make_case.log; exit 1; }
	@if CHECK_LEVEL=parity_lane CHECK_STAGE=placed CHECK_DB=$(abspath $(FLOORPLAN_CASE_DIR))/3_place.odb \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(FLOORPLAN_CASE_DIR)/check.log 2>&1; then \
	  cat $(FLOORPLAN_CASE_DIR)/check.log; echo "floorplan-bad-input: passed, but must fail"; exit 1; \
	fi
	@grep -h "^moved\|^added\|^FAIL" $(FLOORPLAN_CASE_DIR)/make_case.log $(FLOORPLAN_CASE_DIR)/check.log
	@grep -q "^FAIL bank_halos  *1 cells" $(FLOORPLAN_CASE_DIR)/check.log \
	  && grep -q "^FAIL utilization  *[6-9][0-9]\.[0-9]%" $(FLOORPLAN_CASE_DIR)/check.log \
	  || { echo "floorplan-bad-input: failed for another reason, see $(FLOORPLAN_CASE_DIR)/check.log"; exit 1; }
	@echo "floorplan-bad-input: failed as expected"
.PHONY: floorplan-bad-input

# The lane's utilization by the plan's definition, tree, repair and tie cells in, on its
# final layout
check-lane-utilization: $(LANE_FINAL_STAMP)
	CHECK_LEVEL=parity_lane CHECK_STAGE=final CHECK_DB=$(abspath $(LANE_FINAL))/6_final.odb \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
.PHONY: check-lane-utilization

# Whole stages, the lane ahead of the top
synth: parity_lane-synth mirror_engine-synth
floorplan: parity_lane-floorplan mirror_engine-floorplan
place: parity_lane-place mirror_engine-place
cts: parity_lane-cts mirror_engine-cts
route: parity_lane-route mirror_engine-route
final: parity_lane-final parity_lane-eco mirror_engine-final mirror_engine-repaired mirror_engine-antenna
.PHONY: views floorplan cts parity_lane-abstract

# Lane and die outline from the final layouts' standard-cell areas (scripts/outline.tcl),
# with the floorplans' utilizations, halo and PHY keep-out
OUTLINE_LANE_DB ?= $(LANE_FINAL)/6_final.odb
OUTLINE_TOP_DB ?= $(TOP_FINAL)/6_final.odb

outline: $(OUTLINE_LANE_DB) $(OUTLINE_TOP_DB)
	@OUTLINE_LANE_DB=$(OUTLINE_LANE_DB) OUTLINE_TOP_DB=$(OUTLINE_TOP_DB) OUTLINE_HALO=10 \
	  OUTLINE_BANKS=$$(sed -n 's/.*int SOURCES = \([0-9]*\);.*/\1/p' rtl/mirror_engine_pkg.sv) \
	  OUTLINE_LANE_UTILIZATION=0.52 OUTLINE_TOP_UTILIZATION=0.55 OUTLINE_PHY_KEEPOUT=25 \
	  openroad -exit -no_init scripts/outline.tcl > $(BUILD)/outline.log 2>&1 \
	  || { tail -5 $(BUILD)/outline.log; exit 1; }
	@grep -E "^(lane|top|die)" $(BUILD)/outline.log

.PHONY: outline
