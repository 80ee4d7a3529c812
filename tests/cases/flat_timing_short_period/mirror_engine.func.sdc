# Functional constraints with core_clk at 1 ns, which no register path of the top meets
source constraints/mirror_engine.func.sdc
create_clock -name core_clk -period 1.0 [get_ports core_clk]
