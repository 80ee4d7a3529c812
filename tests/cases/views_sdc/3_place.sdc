# Bad input for scripts/views_sdc.sh (make views-sdc-bad-input): the clock port has no
# driving cell of its own, so the script must stop with exit 1.
create_clock -name core_clk -period 8.6950 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_coef_load}]
