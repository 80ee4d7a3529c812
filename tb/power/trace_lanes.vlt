`verilator_config

// Activity of the lanes' netlists alone
tracing_off -scope "*"
tracing_on -scope "power_bench.bench.dut.u_lane_*"
