# ECO round on a routed level (flow/eco.tcl), then the final report and GDS from its result
#
# Uses the stage macros of mk/flow.mk (orfs_stage, results, STAMPS, SETTINGS, content-check).
# The round reads the final stage's settings (flow/<level>/backend.mk or final.mk where a
# level has them), so that it knows the level's antenna blocks and GDS inputs.
# The round reads ECO_FROM's final database and writes FLOW_VARIANT ECO_TO beside it, so
# a second round is 'make parity_lane-eco ECO_FROM=eco ECO_TO=eco2'.

ECO_FROM ?= base
ECO_TO ?= eco

# Extraction factors on the platform's nominal rules (resistance, coupling, ground), the
# same as for flat timing (mk/sta.mk), so that the repair sees the sign-off corners
ECO_RC_SLOW = 1.016 1.107 1.133
ECO_RC_FAST = 0.984 0.881 0.867

# Clock pins
# The limit is 150 ps at the typical corner, and the lane's clock pins measured 1.2 to 1.4
# times their typical slew at the slow corner, so 0.18 ns is taken there.
ECO_CLOCK_SLEW = 0.18
ECO_CLOCK_BUFFER = sg13g2_buf_4
ECO_CLOCK_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Margins of the round's slew and capacitance repair
# The round repairs on placement estimates for the nets that it changes, and their routes
# then come out longer: on the frozen-width lane it left fanout4753, a sg13g2_buf_1 of its
# own, driving 586 fF of routed wire against the 300 fF limit with a 3.7 ns transition,
# on the lane's worst setup path (-1.655 ns at sign-off, runs/18). Repair to 60% of the
# capacitance limit and 70% of the slew limit leaves room for the routes.
ECO_CAP_MARGIN = 40
ECO_SLEW_MARGIN = 30

eco_results = $(abspath $(BUILD))/$(1)/results/ihp-sg13g2/$(1)/$(2)
eco_source_stamp = $(call STAMPS,$(1))/$(if $(filter base,$(ECO_FROM)),final,$(ECO_FROM)).done

# ORFS for one level with the round's settings: $(1) level, $(2) folder of the routed
# database, $(3) the variant written
eco_orfs = ECO_DB=$(2)/6_final.odb ECO_SDC=$(2)/6_final.sdc \
  ECO_RC_SLOW="$(ECO_RC_SLOW)" ECO_RC_FAST="$(ECO_RC_FAST)" ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
  ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_CLOCK_SIZES="$(ECO_CLOCK_SIZES)" \
  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  $(call orfs_stage,$(1),final) FLOW_VARIANT=$(3)

# One round of one level: $(1) level
# The round fails when detailed routing leaves a violation or an open net, so a stamp
# always stands for a clean layout. The final stage's report and GDS then run on the
# round's 6_1_fill.odb, and its constraints go on unchanged as 6_final.sdc.
define eco_round
$(call STAMPS,$(1))/$(ECO_TO).sum: content-check $(call SETTINGS,$(1)) flow/backend.mk flow/eco.tcl mk/eco.mk \
    flow/block_antennas.tcl $$($(1)_final_inputs) $(call stage_files,$(1),final) $(call eco_source_stamp,$(1))
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out content-check,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call STAMPS,$(1))/$(ECO_TO).done: $(call STAMPS,$(1))/$(ECO_TO).sum
	$(call eco_orfs,$(1),$(call eco_results,$(1),$(ECO_FROM)),$(ECO_TO)) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(call eco_results,$(1),$(ECO_TO))/6_1_fill.sdc $(call eco_results,$(1),$(ECO_TO))/6_final.sdc
	$(call eco_orfs,$(1),$(call eco_results,$(1),$(ECO_FROM)),$(ECO_TO)) do-6_report do-gds
	cd $(call eco_results,$(1),$(ECO_TO)) && sha256sum 6_final.odb 6_final.sdc > $(abspath $(call STAMPS,$(1)))/$(ECO_TO).done

$(1)-eco: $(call STAMPS,$(1))/$(ECO_TO).done
.PHONY: $(1)-eco
endef

$(foreach level,parity_lane mirror_engine,$(eval $(call eco_round,$(level))))

# Bad input: the routed lane with one net's wiring removed, which the round must refuse
ECO_CASE_DIR = $(BUILD)/eco_case

eco-bad-input: $(call STAMPS,parity_lane)/final.done
	@mkdir -p $(ECO_CASE_DIR)
	@CASE_DB=$(call results,parity_lane)/6_final.odb CASE_OUT=$(ECO_CASE_DIR)/6_final.odb \
	  openroad -exit -no_init -threads $(THREADS) tests/cases/eco_unrouted_net/make_case.tcl > $(ECO_CASE_DIR)/make_case.log 2>&1 \
	  || { tail -5 $(ECO_CASE_DIR)/make_case.log; exit 1; }
	@cp $(call results,parity_lane)/6_final.sdc $(ECO_CASE_DIR)/6_final.sdc
	@if $(call eco_orfs,parity_lane,$(abspath $(ECO_CASE_DIR)),eco_case) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco run > $(ECO_CASE_DIR)/eco.log 2>&1; then \
	  echo "eco-bad-input: the round passed, but must fail"; exit 1; \
	fi
	@grep -h "removing the wiring\|ECO:" $(ECO_CASE_DIR)/make_case.log $(ECO_CASE_DIR)/eco.log
	@grep -q "is not completely routed" $(ECO_CASE_DIR)/eco.log \
	  || { echo "eco-bad-input: failed for another reason, see $(ECO_CASE_DIR)/eco.log"; exit 1; }
	@echo "eco-bad-input: failed as expected"

.PHONY: eco-bad-input
