# Idle against workload standard-cell power, and the DC current in the PHY's supply straps
#
# The idle and workload runs of the top-level testbench are simulated on the levels'
# netlists in Verilator. tb/power/power_bench.sv marks a window in each run, and its
# switching activity goes into OpenROAD's report_power at the typical corner, with the
# macros (SRAMs, PHY, and the lanes at the top) left out. power-lane simulates the top's
# RTL around the lanes' netlist, power-top the top's netlist around the lanes' netlist.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

POWER_DIR ?= $(BUILD)/power
POWER_LANE_RESULTS ?= $(BUILD)/parity_lane/results/ihp-sg13g2/parity_lane/eco
POWER_TOP_RESULTS ?= $(BUILD)/mirror_engine/results/ihp-sg13g2/mirror_engine/antenna
POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
IDLE_POWER_LIMIT_PCT = 15
POWER_MIN_ANNOTATED_PCT = 95
POWER_PERIOD_NS = 8.695

# Each level's newest database: final, else after clock tree synthesis, else placed
power_newest_stage = $(firstword $(foreach stage,6_final 4_cts 3_place,$(if $(wildcard $(1)/$(stage).odb),$(stage))))
POWER_LANE_STAGE ?= $(call power_newest_stage,$(POWER_LANE_RESULTS))
POWER_TOP_STAGE ?= $(call power_newest_stage,$(POWER_TOP_RESULTS))
POWER_LANE_DB ?= $(POWER_LANE_RESULTS)/$(POWER_LANE_STAGE).odb
POWER_LANE_SDC ?= $(POWER_LANE_RESULTS)/$(POWER_LANE_STAGE).sdc
POWER_LANE_SPEF ?= $(if $(filter 6_final,$(POWER_LANE_STAGE)),$(POWER_LANE_RESULTS)/6_final.spef)
POWER_TOP_DB ?= $(POWER_TOP_RESULTS)/$(POWER_TOP_STAGE).odb
POWER_TOP_SDC ?= $(POWER_TOP_RESULTS)/$(POWER_TOP_STAGE).sdc
POWER_TOP_SPEF ?= $(if $(filter 6_final,$(POWER_TOP_STAGE)),$(POWER_TOP_RESULTS)/6_final.spef)

# Typical corner
POWER_STDCELL_LIB = $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LANE_LIBERTY = $(POWER_STDCELL_LIB) $(POWER_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_TOP_LIBERTY = $(POWER_STDCELL_LIB) views/mirror_link_phy_typ.lib $(POWER_LANE_RESULTS)/parity_lane_typ.lib

# Simulation sources
# The kit's flip-flop models do not switch in Verilator, so tb/power/cell_models.v stands
# in for them and a copy of the kit's cell file without those modules is read.
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CELLS = tb/power/cell_models.v $(POWER_DIR)/kit/sg13g2_stdcell.v \
  $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_PACKAGES = rtl/mirror_engine_pkg.sv $(filter-out rtl/mirror_engine_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
POWER_TOP_RTL = $(filter-out $(POWER_PACKAGES) rtl/mirror_link_phy.sv rtl/parity_lane.sv,$(sort $(wildcard rtl/*.sv)))
POWER_BENCH = tb/link_channel_pkg.sv tb/mirror_ref_pkg.sv tb/mirror_link_phy_model.sv tb/partner_model.sv \
  tb/mirror_engine_tb.sv tb/power/power_bench.sv
POWER_TESTS = workload idle
POWER_SCOPE = power_bench/power_bench/bench/dut
POWER_LANE_SCOPES = $(foreach lane,nw ne sw se,$(POWER_SCOPE)/u_lane_$(lane))

.PHONY: power power-lane power-top supply-current
.PRECIOUS: $(POWER_DIR)/lane/%.saif $(POWER_DIR)/top/%.saif

power: power-top

$(POWER_DIR)/kit/sg13g2_stdcell.v: $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v tb/power/cell_models.v
	mkdir -p $(@D)
	awk -v names="$$(sed -n 's/^module \([a-z0-9_]*\) .*/\1/p' tb/power/cell_models.v)" \
	  'BEGIN { split(names, list, "\n"); for (i in list) replaced[list[i]] = 1 } \
	   /^module / { name = $$2; sub(/\(.*/, "", name); dropping = (name in replaced) } \
	   !dropping { print } \
	   /^endmodule/ { dropping = 0 }' $< > $@.tmp
	mv $@.tmp $@

# Netlists with the names that the SAIF reader can take
$(POWER_DIR)/lane/parity_lane.v: $(POWER_LANE_DB) scripts/power_netlist.tcl scripts/power_names.tcl
	mkdir -p $(@D)
	DB=$< NETLIST=$@.tmp openroad -exit -no_init -threads $(THREADS) scripts/power_netlist.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)
	mv $@.tmp $@

$(POWER_DIR)/top/mirror_engine.v: $(POWER_TOP_DB) scripts/power_netlist.tcl scripts/power_names.tcl
	mkdir -p $(@D)
	DB=$< NETLIST=$@.tmp openroad -exit -no_init -threads $(THREADS) scripts/power_netlist.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)
	mv $@.tmp $@

# Simulations: the lane's set keeps the top's RTL, the top's set is netlists throughout
POWER_SOURCES_lane = $(POWER_PACKAGES) $(POWER_TOP_RTL) $(POWER_DIR)/lane/parity_lane.v
POWER_SOURCES_top = $(POWER_PACKAGES) $(POWER_DIR)/top/mirror_engine.v $(POWER_DIR)/lane/parity_lane.v
POWER_TRACE_lane = tb/power/trace_lanes.vlt
POWER_TRACE_top = tb/power/trace_top.vlt

define power_set
$(POWER_DIR)/$(1)/obj_dir/Vpower_bench: $(POWER_CELLS) $(POWER_SOURCES_$(1)) $(POWER_BENCH) $(POWER_TRACE_$(1)) \
    tb/power/power_main.cpp
	mkdir -p $(POWER_DIR)/$(1)
	verilator --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module power_bench -j $(THREADS) --build-jobs $(THREADS) -Mdir $(POWER_DIR)/$(1)/obj_dir \
	  $(POWER_CELLS) $(POWER_SOURCES_$(1)) $(POWER_BENCH) $(POWER_TRACE_$(1)) tb/power/power_main.cpp \
	  > $(POWER_DIR)/$(1)/build.log 2>&1 || (tail -40 $(POWER_DIR)/$(1)/build.log; exit 1)

# A run's activity over its window
$(POWER_DIR)/$(1)/%.saif: $(POWER_DIR)/$(1)/obj_dir/Vpower_bench scripts/saif_window.py
	$$< +test=$$* +period_ns=$(POWER_PERIOD_NS) +power_saif=$(POWER_DIR)/$(1)/$$* > $(POWER_DIR)/$(1)/$$*.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/$(1)/$$*.log; exit 1)
	grep -q '^BENCH PASS$$$$' $(POWER_DIR)/$(1)/$$*.log || (tail -20 $(POWER_DIR)/$(1)/$$*.log; exit 1)
	/usr/bin/python3 scripts/saif_window.py $(POWER_DIR)/$(1)/$$*.before.saif $(POWER_DIR)/$(1)/$$*.window.saif $$@.tmp
	mv $$@.tmp $$@

# The lanes' standard cells, each lane from its own activity
$(POWER_DIR)/$(1)/%.lane_power.txt: $(POWER_DIR)/$(1)/%.saif $(POWER_LANE_DB) scripts/cell_power.tcl scripts/power_names.tcl
	DB=$(POWER_LANE_DB) SDC=$(POWER_LANE_SDC) SPEF=$(POWER_LANE_SPEF) LIBERTY="$(POWER_LANE_LIBERTY)" \
	  LAYER_RC=$(POWER_PLATFORM)/setRC.tcl SAIF=$$< SCOPES="$(POWER_LANE_SCOPES)" RESULT=$$@.tmp \
	  MIN_ANNOTATED=$(POWER_MIN_ANNOTATED_PCT) \
	  openroad -exit -no_init -threads $(THREADS) scripts/cell_power.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)
	mv $$@.tmp $$@
endef
$(foreach set,lane top,$(eval $(call power_set,$(set))))

# The top's own standard cells
$(POWER_DIR)/top/%.top_power.txt: $(POWER_DIR)/top/%.saif $(POWER_TOP_DB) scripts/cell_power.tcl scripts/power_names.tcl
	DB=$(POWER_TOP_DB) SDC=$(POWER_TOP_SDC) SPEF=$(POWER_TOP_SPEF) LIBERTY="$(POWER_TOP_LIBERTY)" \
	  LAYER_RC=$(POWER_PLATFORM)/setRC.tcl SAIF=$< SCOPES="$(POWER_SCOPE)" RESULT=$@.tmp \
	  MIN_ANNOTATED=$(POWER_MIN_ANNOTATED_PCT) \
	  openroad -exit -no_init -threads $(THREADS) scripts/cell_power.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.tmp $@

POWER_RESULTS_lane = lane_power
POWER_RESULTS_top = top_power lane_power
POWER_METHOD_lane = top RTL around the netlist of parity_lane ($(POWER_LANE_STAGE))
POWER_METHOD_top = netlists of mirror_engine ($(POWER_TOP_STAGE)) and parity_lane ($(POWER_LANE_STAGE))
power_ratio = /usr/bin/python3 scripts/idle_power_ratio.py --limit-pct $(IDLE_POWER_LIMIT_PCT) \
  --idle-log $(POWER_DIR)/$(1)/idle.log --idle $(foreach result,$(POWER_RESULTS_$(1)),$(POWER_DIR)/$(1)/idle.$(result).txt) \
  --workload-log $(POWER_DIR)/$(1)/workload.log \
  --workload $(foreach result,$(POWER_RESULTS_$(1)),$(POWER_DIR)/$(1)/workload.$(result).txt) \
  --method "Verilator simulation of the $(POWER_METHOD_$(1)) at $(POWER_PERIOD_NS) ns, SAIF of each window, OpenROAD report_power with typical-corner Liberty (1.20 V, 25 C)" \
  --figure $(POWER_DIR)/$(1)/idle_power.txt

power-lane: $(foreach test,$(POWER_TESTS),$(foreach result,$(POWER_RESULTS_lane),$(POWER_DIR)/lane/$(test).$(result).txt))
	$(call power_ratio,lane)

power-top: $(foreach test,$(POWER_TESTS),$(foreach result,$(POWER_RESULTS_top),$(POWER_DIR)/top/$(test).$(result).txt))
	$(call power_ratio,top)

# Idle against workload power by module and by clock, register and logic cells, from
# each cell's power in the top's runs (scripts/power_groups.py)
POWER_GROUPS = $(POWER_DIR)/groups

$(POWER_GROUPS)/%.top.$(subst /,.,$(POWER_SCOPE)).tsv: $(POWER_DIR)/top/%.saif $(POWER_TOP_DB) scripts/cell_power.tcl
	mkdir -p $(@D)
	DB=$(POWER_TOP_DB) SDC=$(POWER_TOP_SDC) SPEF=$(POWER_TOP_SPEF) LIBERTY="$(POWER_TOP_LIBERTY)" \
	  LAYER_RC=$(POWER_PLATFORM)/setRC.tcl SAIF=$< SCOPES="$(POWER_SCOPE)" RESULT=$(POWER_GROUPS)/$*.top.txt \
	  MIN_ANNOTATED=$(POWER_MIN_ANNOTATED_PCT) INSTANCES=$(POWER_GROUPS)/$*.top \
	  openroad -exit -no_init -threads $(THREADS) scripts/cell_power.tcl > $(POWER_GROUPS)/$*.top.log 2>&1 \
	  || (tail -20 $(POWER_GROUPS)/$*.top.log; exit 1)

power-groups: $(foreach test,$(POWER_TESTS),$(POWER_GROUPS)/$(test).top.$(subst /,.,$(POWER_SCOPE)).tsv)
	/usr/bin/python3 scripts/power_groups.py --rtl rtl/*.sv --depth 2 --top 30 \
	  --idle $(POWER_GROUPS)/idle.top.$(subst /,.,$(POWER_SCOPE)).tsv \
	  --workload $(POWER_GROUPS)/workload.top.$(subst /,.,$(POWER_SCOPE)).tsv | tee $(POWER_GROUPS)/summary.txt

.PHONY: power-groups

# Analog supply straps
# Each VDDA and VSSA strap is held to the PHY's whole 80 mA, and the pieces that join the
# grid to the PHY's VDD and VSS pins to its 25 mA (the specification's PHY figures).
SUPPLY_DB ?= $(POWER_TOP_RESULTS)/$(firstword $(foreach stage,6_final 5_route 4_cts 3_place 2_floorplan,\
  $(if $(wildcard $(POWER_TOP_RESULTS)/$(stage).odb),$(stage)))).odb
SUPPLY_CURRENTS = VDDA 0.080 VSSA 0.080 VDD:u_phy 0.025 VSS:u_phy 0.025
SUPPLY_TECH_LEF = $(POWER_PLATFORM)/lef/sg13g2_tech.lef

supply-current:
	DB=$(SUPPLY_DB) TECH_LEF=$(SUPPLY_TECH_LEF) SUPPLY_CURRENTS="$(SUPPLY_CURRENTS)" \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_supply_current.tcl

# Bad inputs, each of which must fail for its own reason
# power_expect_failure: name, command, pattern that the failure message must match
power_expect_failure = mkdir -p $(POWER_DIR)/cases; \
  if $(2) > $(POWER_DIR)/cases/$(1).log 2>&1; then \
    cat $(POWER_DIR)/cases/$(1).log; echo "$(1): passed, but must fail"; exit 1; \
  fi; \
  grep -v '^OpenROAD\|^Features\|^This program\|^Components\|^\[INFO' $(POWER_DIR)/cases/$(1).log; \
  grep -q '$(3)' $(POWER_DIR)/cases/$(1).log || { echo "$(1): failed for another reason"; exit 1; }; \
  echo "$(1): failed as expected"

POWER_CASE_RATIO = tests/cases/idle_power_over_limit
POWER_CASE_ACTIVITY = tests/cases/power_activity_mismatch
POWER_CASE_STRAP = tests/cases/vdda_strap_narrow

idle-power-bad-input:
	@$(call power_expect_failure,idle_power_over_limit,/usr/bin/python3 scripts/idle_power_ratio.py \
	  --limit-pct $(IDLE_POWER_LIMIT_PCT) \
	  --idle-log $(POWER_CASE_RATIO)/idle.log --idle $(POWER_CASE_RATIO)/idle.lane_power.txt \
	  --workload-log $(POWER_CASE_RATIO)/workload.log --workload $(POWER_CASE_RATIO)/workload.lane_power.txt \
	  --method "made-up figures" --figure $(POWER_DIR)/cases/idle_power_over_limit.txt,IDLE POWER FAIL: idle standard-cell power is 20.00%)
	@$(call power_expect_failure,power_activity_mismatch,DB=$(POWER_LANE_DB) SDC=$(POWER_LANE_SDC) \
	  LIBERTY="$(POWER_LANE_LIBERTY)" LAYER_RC=$(POWER_PLATFORM)/setRC.tcl SAIF=$(POWER_CASE_ACTIVITY)/idle.saif \
	  SCOPES="$(POWER_SCOPE)/u_lane_nw" RESULT=$(POWER_DIR)/cases/power_activity_mismatch.txt \
	  MIN_ANNOTATED=$(POWER_MIN_ANNOTATED_PCT) openroad -exit -no_init -threads $(THREADS) scripts/cell_power.tcl,CELL POWER FAIL: only)

supply-current-bad-input:
	@$(call power_expect_failure,vdda_strap_narrow,DB=$(POWER_CASE_STRAP)/mirror_engine.def LEFS=views/mirror_link_phy.lef \
	  TECH_LEF=$(SUPPLY_TECH_LEF) SUPPLY_CURRENTS="VDDA 0.080 VSSA 0.080" \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_supply_current.tcl,SUPPLY CURRENT FAIL: 1 wires)

.PHONY: idle-power-bad-input supply-current-bad-input
