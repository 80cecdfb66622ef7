# Lane constraints, functional mode

create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_smp -period 8.0 [get_ports clk_smp]

# Scan and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] str_lane.sdc]
