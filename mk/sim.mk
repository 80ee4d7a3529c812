# Top-level testbench in Verilator, one run per test

SIM_DIR := $(BUILD)/tb
SIM_TESTS := workload idle rmw core_reset tx_reset rx_reset bad_start bad_nak delta_nak \
  partner_stream tready_bursts flow_control partner_power_on partner_pause host_stall timer_off no_round \
  reset_access idle_wake short_core_reset closing_beat_rx_reset counts_link_reset restarts_each_reset \
  short_replay_timeout tx_reset_round first_frame_nak core_reset_port both_ends_restart
SIM_PERIOD_NS := 8.695
SIM_BINARY := $(SIM_DIR)/obj_dir/Vmirror_engine_tb

# Kit models are read in place
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_KIT := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Packages first; the PHY comes from the testbench's model
SIM_PACKAGES := rtl/mirror_engine_pkg.sv $(filter-out rtl/mirror_engine_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
SIM_RTL := $(SIM_PACKAGES) $(filter-out $(SIM_PACKAGES) rtl/mirror_link_phy.sv,$(sort $(wildcard rtl/*.sv)))
SIM_TB := tb/link_channel_pkg.sv tb/mirror_ref_pkg.sv tb/mirror_link_phy_model.sv tb/partner_model.sv \
  tb/mirror_engine_tb.sv

.PHONY: sim sim-build

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_TB) mk/sim.mk
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module mirror_engine_tb -j $(THREADS) -Mdir $(SIM_DIR)/obj_dir \
	  $(SIM_KIT) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/build.log; exit 1)

# Every run, then a table of results; Verilator's own closing lines start with "- "
sim: $(SIM_BINARY)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$test.log | tail -n 1); \
	  figure=$$(grep -h '^FIGURE' $(SIM_DIR)/$$test.log | tr '\n' ' '); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(SIM_DIR)/$$test.log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-21s %-5s %6.1f s  %s\n' $$test $$result $$seconds "$$figure"; \
	done; \
	echo "$$failed of $(words $(SIM_TESTS)) runs failed (logs in $(SIM_DIR))"; \
	test $$failed -eq 0
