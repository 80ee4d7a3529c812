# Netlist of a level's database for the power simulation
source [file join [file dirname [info script]] power_names.tcl]

read_db $::env(DB)
plain_names
write_verilog $::env(NETLIST)
