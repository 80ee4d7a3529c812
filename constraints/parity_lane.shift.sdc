# Parity lane, scan shift
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Shift holds the scan enable, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode passes rst_n straight to every flop's reset, past the lane's synchronizer
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Ports at the shift rate, 30% of the period outside like the top's tester budget
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {req_* rst_n scan_in*}]
set_input_delay {*}$outside -max 12.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set outputs [get_ports {rsp_* scan_out*}]
set_output_delay {*}$outside -max 12.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
