# Antenna repair on the top's final round (flow/antenna_repair.tcl)
#
# The route stage and the ECO round repair antennas at global routing only, and on the
# routed wires of 80b582c's top sign-off's antenna check then found 485 nets over the kit's
# ratio (runs/26). With the flow's repair_antennas after the round's detailed route, the
# detailed route after it stood at 364 violations from its seventh to its ninth pass, most
# of them at the south-east lane's north-east corner (runs/27). This stage therefore takes
# the round's result (mk/route_repair.mk), puts a diode beside each gate that check_antennas
# finds over the ratio, legalizes the diodes with every other cell locked, routes those
# nets again and checks again, for up to ANTENNA_REPAIR_ROUNDS rounds, and then writes the
# top's final report and GDS in a variant of its own. A round that leaves a routing
# violation or an open net stops the stage. Sign-off's antenna check passes the lane's
# final round, so the lane has no such stage.

ANTENNA_REPAIR_ROUNDS = 3

TOP_ANTENNA_RESULTS = $(call eco_results,mirror_engine,antenna)
TOP_ANTENNA_ORFS = $(call orfs_stage,mirror_engine,final) FLOW_VARIANT=antenna

$(call STAMPS,mirror_engine)/antenna.sum: content-check $(call SETTINGS,mirror_engine) flow/backend.mk \
    mk/antenna_repair.mk flow/antenna_repair.tcl $(mirror_engine_final_inputs) \
    $(call stage_files,mirror_engine,final) $(call STAMPS,mirror_engine)/repaired.done
	@mkdir -p $(@D)
	@sha256sum $(filter-out content-check,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call STAMPS,mirror_engine)/antenna.done: $(call STAMPS,mirror_engine)/antenna.sum
	rm -f $(TOP_ANTENNA_RESULTS)/6_1_fill.odb $(TOP_ANTENNA_RESULTS)/6_0_antenna-failed.odb
	$(TOP_ANTENNA_ORFS) ANTENNA_DB=$(TOP_ECO_RESULTS)/6_1_fill.odb ANTENNA_SDC=$(TOP_ECO_RESULTS)/6_1_fill.sdc \
	  ANTENNA_REPAIR_ROUNDS=$(ANTENNA_REPAIR_ROUNDS) RUN_SCRIPT=$(CURDIR)/flow/antenna_repair.tcl \
	  RUN_LOG_NAME_STEM=6_0_antenna run
	cp $(TOP_ANTENNA_RESULTS)/6_1_fill.sdc $(TOP_ANTENNA_RESULTS)/6_final.sdc
	$(TOP_ANTENNA_ORFS) do-6_report do-gds
	cd $(TOP_ANTENNA_RESULTS) && sha256sum 6_final.odb 6_final.sdc > $(abspath $(call STAMPS,mirror_engine))/antenna.done

mirror_engine-antenna: $(call STAMPS,mirror_engine)/antenna.done

.PHONY: mirror_engine-antenna
