# Mirror engine, functional mode
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# tx_clk and rx_clk
# Both clocks start at the PHY's own output pins, which is where its transmit checks and
# receive window are given.
create_clock -name tx_clk -period 8.0 [get_pins u_phy/tx_clk]
create_clock -name rx_clk -period 8.0 [get_pins u_phy/rx_clk]
set_clock_uncertainty -setup 0.240 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {tx_clk rx_clk}]

# Functional clock selection
# test_mode low makes both clock muxes pass the PHY clocks to the link.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation: every flop takes its functional input and every
# clock gate follows its own enable. Without this the scan enable's tree, which the flow
# times to the shift budget (flow/mirror_engine/flow.sdc), counted as a functional path
# (-11.41 ns at the slow corner in run G).
set_case_analysis 0 [get_ports scan_en]
# The scan inputs carry nothing in functional operation. The kit's scan flop checks its
# SCD pin whatever SCE is, so without this the hops from the west-edge ports into the
# link's first scan flops counted as crossings (-2.08 ns at the slow corner, run H).
set_case_analysis 0 [get_ports scan_in*]
# The timer's clock network ignores case analysis, so the muxes' core_clk inputs are
# also cut here, or every link flop counts as clocked by core_clk as well.
set_disable_timing -from A1 -to X [get_cells {u_tx_clock_mux/u_mux u_rx_clock_mux/u_mux}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The PHY gives one window for every corner, so its three views carry the same figures
# and count as a typical view only. Its arcs get 10% each way, and its checks 10% more
# at both ends.
set_timing_derate -early -cell_delay 0.90 [get_cells u_phy]
set_timing_derate -late -cell_delay 1.10 [get_cells u_phy]
set_timing_derate -early -cell_check 1.10 [get_cells u_phy]
set_timing_derate -late -cell_check 1.10 [get_cells u_phy]

# Drivers and loads
# The serial pins and refclk go straight to the PHY and are analog, so they get neither.
set digital_inputs [get_ports {core_clk core_rst_n tx_rst_n rx_rst_n test_mode scan_en scan_in* s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready cpl_ready reg_req reg_write reg_addr* reg_wdata*}]
set digital_outputs [get_ports {scan_out* s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast cpl_valid cpl_tag* cpl_status reg_ack reg_rdata*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
set_load 0.015 $digital_outputs
set outside [at_mean_arrival core_clk]

# Host ingest, DMA adjacent
set_input_delay {*}$outside -max 3.5 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 3.5 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Partner mirror writes
set_output_delay {*}$outside -max 3.9 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Completions
set_output_delay {*}$outside -max 3.9 [get_ports {cpl_valid cpl_tag* cpl_status}]
set_output_delay {*}$outside -min 0.0 [get_ports {cpl_valid cpl_tag* cpl_status}]
set_input_delay {*}$outside -max 3.9 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cpl_ready]

# Register port, CPU across the die
set_input_delay {*}$outside -max 4.7 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 4.7 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Resets and test ports, 30% of the period
set_input_delay {*}$outside -max 2.6 [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {core_rst_n scan_en scan_in*}]

# Link domain resets
# tx_rst_n and rx_rst_n reach only the synchronizer of their own domain, and the other
# domains take that domain's synchronized reset through flops of their own clock
# (reset_cross). Their budgets count from the mean arrival of their own domain's clock,
# 30% of its 8.0 ns period. Counted from core_clk,
# whose tree puts its registers some 4.6 ns after its pin at the slow corner, the 8.0 ns
# bound of the crossing into the link domains started only after that latency and the
# 2.6 ns budget, and left about 0.5 ns for the 3 mm from the west edge to the PHY
# (runs/13-top-route.rst). The synchronized resets' paths into the other domains are
# crossings from tx_clk and rx_clk, bounded below.
set_input_delay {*}[at_mean_arrival tx_clk] -max 2.4 [get_ports tx_rst_n]
set_input_delay {*}[at_mean_arrival tx_clk] -min 0.0 [get_ports tx_rst_n]
set_input_delay {*}[at_mean_arrival rx_clk] -max 2.4 [get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival rx_clk] -min 0.0 [get_ports rx_rst_n]
set_output_delay {*}$outside -max 2.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Crossings
# Each of these paths ends in a Gray-pointer FIFO or a two-flop synchronizer, so it is
# bounded by the shorter period of the pair instead of timed as one cycle, and has no hold
# check.
# core_clk to tx_clk: transmit FIFOs, commit copy, core reset into the tx side's reset_cross
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
# tx_clk to core_clk: FIFO read pointers, link status back to the scheduler, the tx
# domain's reset into the core side's reset_cross
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
# core_clk to rx_clk: receive FIFO read pointer, core reset into the rx side's reset_cross
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# rx_clk to core_clk: partner frames, acknowledges, credits and pause, the rx domain's
# reset into the core side's reset_cross
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx_clk to tx_clk: acknowledges, negative acknowledges and credits owed to the partner, rx
# reset into the tx side's reset_cross
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]
# tx_clk to rx_clk: FIFO read pointer of the rx-to-tx FIFO, tx reset into the rx side's
# reset_cross
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks tx_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk]
