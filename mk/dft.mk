# Scan shift of each level's netlist in Verilator

BUILD ?= build
THREADS ?= 4

SCAN_DIR ?= $(BUILD)/dft
SCAN_LANE_NETLIST ?= $(BUILD)/parity_lane/results/ihp-sg13g2/parity_lane/eco/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/mirror_engine/results/ihp-sg13g2/mirror_engine/antenna/6_final.v
SCAN_LANE_DIR ?= $(SCAN_DIR)/parity_lane
SCAN_TOP_DIR ?= $(SCAN_DIR)/mirror_engine

# Cell models
# The kit's own Verilog models shift wrong in Verilator and build slowly, so the cells are
# modelled from the typical Liberty file instead, clock gates included.
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY := $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_CELLS := $(SCAN_DIR)/cells.v
SCAN_SRAM := $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_MODELS := $(SCAN_CELLS) $(SCAN_SRAM) tb/mirror_link_phy_stub.sv
SCAN_TB := tb/dft/scan_shift_driver.sv

$(SCAN_CELLS): scripts/liberty_models.py
	@mkdir -p $(@D)
	@test -f $(SCAN_LIBERTY) || { echo "scan: no Liberty file $(SCAN_LIBERTY)"; exit 1; }
	/usr/bin/python3 scripts/liberty_models.py $(SCAN_LIBERTY) --out $@

# Verilator build
# The run is short and the netlist large, so the C++ is compiled without optimization and
# Verilator's data-flow pass is off. That takes the top's build from about 4 to 3 minutes.
SCAN_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -fno-dfg -CFLAGS -O0 -j $(THREADS)
scan_width = $$(( $$(sed -n 's/^ *output *\[\([0-9]*\):0\] *scan_out *;.*/\1/p' $(1)) + 1 ))

$(SCAN_LANE_DIR)/obj_dir/Vparity_lane_scan_tb: $(SCAN_LANE_NETLIST) $(SCAN_MODELS) $(SCAN_TB) \
  tb/dft/parity_lane_scan_tb.sv
	@mkdir -p $(SCAN_LANE_DIR)
	$(SCAN_VERILATOR) --top-module parity_lane_scan_tb -GCHAINS=$(call scan_width,$(SCAN_LANE_NETLIST)) \
	  -Mdir $(SCAN_LANE_DIR)/obj_dir $(SCAN_MODELS) $(SCAN_LANE_NETLIST) $(SCAN_TB) \
	  tb/dft/parity_lane_scan_tb.sv > $(SCAN_LANE_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(SCAN_LANE_DIR)/build.log | head -40; exit 1; }

$(SCAN_TOP_DIR)/obj_dir/Vmirror_engine_scan_tb: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_MODELS) \
  $(SCAN_TB) tb/dft/mirror_engine_scan_tb.sv
	@mkdir -p $(SCAN_TOP_DIR)
	$(SCAN_VERILATOR) --top-module mirror_engine_scan_tb -GCHAINS=$(call scan_width,$(SCAN_TOP_NETLIST)) \
	  -Mdir $(SCAN_TOP_DIR)/obj_dir $(SCAN_MODELS) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_TB) \
	  tb/dft/mirror_engine_scan_tb.sv > $(SCAN_TOP_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(SCAN_TOP_DIR)/build.log | head -40; exit 1; }

# Trace, then shift
# The shift runs even when the trace fails, so that both verdicts are printed.
# $(call scan_run,level,output folder,trace arguments)
define scan_run
	@status=0; rm -f $(2)/chains.txt; \
	/usr/bin/python3 scripts/scan_chains.py $(3) --top $(1) --models $(SCAN_MODELS) \
	  --out $(2)/chains.txt > $(2)/trace.log 2>&1 || status=1; \
	if [ $$status -eq 0 ]; then tail -n 2 $(2)/trace.log; else cat $(2)/trace.log; fi; \
	if [ -s $(2)/chains.txt ]; then \
	  $(2)/obj_dir/V$(1)_scan_tb +chains=$(2)/chains.txt > $(2)/shift.log 2>&1 || status=1; \
	  grep -e '^chain' -e 'SCAN SHIFT' $(2)/shift.log || { tail -n 20 $(2)/shift.log; status=1; }; \
	  grep -q 'SCAN SHIFT PASS' $(2)/shift.log || status=1; \
	else \
	  status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "scan shift $(1): pass"; else echo "scan shift $(1): FAIL (logs in $(2))"; fi; \
	exit $$status
endef

scan-shift-parity_lane: $(SCAN_LANE_DIR)/obj_dir/Vparity_lane_scan_tb
	$(call scan_run,parity_lane,$(SCAN_LANE_DIR),$(SCAN_LANE_NETLIST))

scan-shift-mirror_engine: $(SCAN_TOP_DIR)/obj_dir/Vmirror_engine_scan_tb
	$(call scan_run,mirror_engine,$(SCAN_TOP_DIR),$(SCAN_TOP_NETLIST) --block $(SCAN_LANE_NETLIST))

# The lane first, because the top's chains run through it
SCAN_MAKE = $(MAKE) --no-print-directory -f mk/dft.mk BUILD=$(BUILD) THREADS=$(THREADS) SCAN_DIR=$(SCAN_DIR)

scan-shift:
	$(SCAN_MAKE) scan-shift-parity_lane
	$(SCAN_MAKE) scan-shift-mirror_engine

# Netlist of a level's placed database, for runs ahead of routing
$(foreach level,parity_lane mirror_engine,$(eval \
  $(SCAN_DIR)/placed/$(level).v: $(BUILD)/$(level)/results/ihp-sg13g2/$(level)/base/3_place.odb))

$(SCAN_DIR)/placed/%.v:
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl
	openroad -exit -no_init -threads $(THREADS) $@.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# Broken chains, each of which must fail
# scan-data feeds a flop of chain 1 from the middle of chain 0; scan-enable ties one
# flop's scan enable low. Both are made from the lane netlist.
SCAN_FAULTS := scan-data scan-enable
SCAN_CASE := tests/cases/scan_broken_chain

$(SCAN_DIR)/faults/%/parity_lane.v: $(SCAN_LANE_NETLIST) $(SCAN_CASE)/make_case.py scripts/scan_chains.py $(SCAN_CELLS)
	@mkdir -p $(@D)
	/usr/bin/python3 $(SCAN_CASE)/make_case.py $< --top parity_lane --models $(SCAN_MODELS) --fault $* --out $@

scan-shift-faults: $(foreach fault,$(SCAN_FAULTS),$(SCAN_DIR)/faults/$(fault)/parity_lane.v)
	@for fault in $(SCAN_FAULTS); do \
	  if $(SCAN_MAKE) scan-shift-parity_lane \
	    SCAN_LANE_NETLIST=$(SCAN_DIR)/faults/$$fault/parity_lane.v SCAN_LANE_DIR=$(SCAN_DIR)/faults/$$fault \
	    > $(SCAN_DIR)/faults/$$fault/run.log 2>&1; then \
	    cat $(SCAN_DIR)/faults/$$fault/run.log; echo "scan fault $$fault: passed, expected a failure"; exit 1; \
	  fi; \
	  grep -e 'broken' -e 'FAIL' $(SCAN_DIR)/faults/$$fault/run.log | grep -v '^make'; \
	  grep -q 'chain  1 .*FAIL' $(SCAN_DIR)/faults/$$fault/shift.log \
	    || { echo "scan fault $$fault: failed for another reason, see $(SCAN_DIR)/faults/$$fault"; exit 1; }; \
	  echo "scan fault $$fault: failed as expected"; \
	done

# A chain that leaves a clock branch on a synchronizer's first stage, which the trace must refuse
SCAN_FIRST_STAGE_CASE := tests/cases/scan_first_stage

scan-trace-bad-input: $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)/faults/first-stage
	@if /usr/bin/python3 scripts/scan_chains.py $(SCAN_FIRST_STAGE_CASE)/netlist.v --top first_stage_case \
	    --models $(SCAN_MODELS) --out $(SCAN_DIR)/faults/first-stage/chains.txt > $(SCAN_DIR)/faults/first-stage/trace.log 2>&1; then \
	  cat $(SCAN_DIR)/faults/first-stage/trace.log; echo "scan-trace-bad-input: passed, but must fail"; exit 1; \
	fi
	@grep "synchronizer's first stage" $(SCAN_DIR)/faults/first-stage/trace.log \
	  || { cat $(SCAN_DIR)/faults/first-stage/trace.log; echo "scan-trace-bad-input: failed for another reason"; exit 1; }
	@echo "scan-trace-bad-input: failed as expected"

.PHONY: scan-shift scan-shift-parity_lane scan-shift-mirror_engine scan-shift-faults scan-trace-bad-input
