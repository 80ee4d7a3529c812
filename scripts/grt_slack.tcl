# Worst slacks of a globally routed level, for judging a trial at global route
# Run by ORFS's make target run, with the level's backend settings:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/mirror_engine/backend.mk \
#     WORK_HOME=$PWD/build/mirror_engine RUN_SCRIPT=$PWD/scripts/grt_slack.tcl \
#     RUN_LOG_NAME_STEM=grt_slack run
# Reads 5_1_grt.odb and its constraints with global-route parasitics at the level's
# corners, and prints the worst setup and hold slack, the setup TNS and the five worst
# endpoints of each path group. runs/17 compares run H and the trial top with it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
