# Lane constraints, scan shift mode

# Both clock ports carry the 25 MHz tester clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]

# Shift with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] str_lane.sdc]
