# Mirror engine, scan shift
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# tx_clk and rx_clk
# The PHY keeps running in shift, so its clocks still reach its own pins and the muxes.
create_clock -name tx_clk -period 8.0 [get_pins u_phy/tx_clk]
create_clock -name rx_clk -period 8.0 [get_pins u_phy/rx_clk]
set_clock_uncertainty -setup 0.240 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {tx_clk rx_clk}]

# Shift
# test_mode makes both clock muxes pass scan_clk, and scan_en opens every clock gate and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The timer's clock network ignores case analysis, so the muxes' PHY clock inputs are
# also cut here, or every link flop counts as clocked by tx_clk or rx_clk as well.
set_disable_timing -from A0 -to X [get_cells {u_tx_clock_mux/u_mux u_rx_clock_mux/u_mux}]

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

# Tester timing, 30% of the shift period
set outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {core_rst_n tx_rst_n rx_rst_n scan_in* s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready cpl_ready reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 12.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 12.0 $digital_outputs
set_output_delay {*}$outside -min 0.0 $digital_outputs

# Crossings with the running PHY
# In shift the flops next to the PHY run on scan_clk while its pins keep tx_clk and
# rx_clk, so these paths are bounded like any crossing and have no hold check.
# scan_clk to tx_clk: transmit data into the PHY
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks scan_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tx_clk]
# rx_clk to scan_clk: receive data out of the PHY
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks rx_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks scan_clk]
