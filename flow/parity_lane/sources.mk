# Parity lane sources, in compile order
PARITY_LANE_SOURCES = rtl/mirror_engine_pkg.sv \
                      rtl/bank_sram.sv \
                      rtl/clock_gate.sv \
                      rtl/gf_matrix.sv \
                      rtl/lane_mac.sv \
                      rtl/reset_sync.sv \
                      rtl/parity_lane.sv
