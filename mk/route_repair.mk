# The top's ECO round with a routing repair behind it (flow/mirror_engine/route_repair.tcl)
#
# On the top of 45fd2a0 the round's first detailed route left one short, and its second,
# after the sizing on the routed wires, stood at 158 violations after ten iterations in a
# window of the receive FIFO (runs/25). The top's final stage therefore runs the round and,
# when it fails on routing violations, takes the round's database from after its first
# detailed route, reroutes the nets named in the round's last violation report there, and
# goes on from that. Any other failure of the round stops the stage, and so does a repair
# that leaves a violation or an open net. The lane keeps the plain round of mk/eco.mk.

TOP_ECO_RESULTS = $(call eco_results,mirror_engine,eco)
TOP_ECO_OBJECTS = $(abspath $(BUILD))/mirror_engine/objects/ihp-sg13g2/mirror_engine/eco
TOP_ECO_REPORTS = $(abspath $(BUILD))/mirror_engine/reports/ihp-sg13g2/mirror_engine/eco
TOP_ECO_ORFS = $(call eco_orfs,mirror_engine,$(call eco_results,mirror_engine,base),eco)

$(call STAMPS,mirror_engine)/repaired.sum: content-check $(call SETTINGS,mirror_engine) flow/backend.mk flow/eco.tcl \
    mk/eco.mk mk/route_repair.mk flow/mirror_engine/route_repair.tcl flow/block_antennas.tcl \
    $(mirror_engine_final_inputs) $(call stage_files,mirror_engine,final) $(call STAMPS,mirror_engine)/final.done
	@mkdir -p $(@D)
	@sha256sum $(filter-out content-check,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call STAMPS,mirror_engine)/repaired.done: $(call STAMPS,mirror_engine)/repaired.sum
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_0_eco-failed.odb $(TOP_ECO_OBJECTS)/6_0_eco_routed.odb
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run \
	  || { test -f $(TOP_ECO_RESULTS)/6_0_eco-failed.odb && test -f $(TOP_ECO_OBJECTS)/6_0_eco_routed.odb; }
	$(MAKE) --no-print-directory mirror_engine-route-repair

# Repair where the round left violations, then the final report and GDS
mirror_engine-route-repair:
	if [ ! -f $(TOP_ECO_RESULTS)/6_1_fill.odb ]; then \
	  $(TOP_ECO_ORFS) REPAIR_DB=$(TOP_ECO_OBJECTS)/6_0_eco_routed.odb REPAIR_DRC=$(TOP_ECO_REPORTS)/6_0_eco_drc.rpt \
	    RUN_SCRIPT=$(CURDIR)/flow/mirror_engine/route_repair.tcl RUN_LOG_NAME_STEM=6_0_repair run || exit 1; \
	fi
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report do-gds
	cd $(TOP_ECO_RESULTS) && sha256sum 6_final.odb 6_final.sdc > $(abspath $(call STAMPS,mirror_engine))/repaired.done

mirror_engine-repaired: $(call STAMPS,mirror_engine)/repaired.done

.PHONY: mirror_engine-route-repair mirror_engine-repaired
