`verilator_config

// Activity of the top's netlist and of the lanes inside it
tracing_off -scope "*"
tracing_on -scope "power_bench.bench.dut.*"
