# Lane constraints of both modes

# Uncertainty and variation
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -setup 0.24 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Liberty's fanout limit, stated for every tool
set_max_fanout 8 [current_design]

# Drivers and loads
# The top drives every lane input from a repeater and places its first
# repeater on each lane output within about 30 um of the pin.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_smp}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set smp_outside [at_mean_arrival clk_smp]

# AFE samples, straight from the top's pins
set afe_inputs [get_ports {afe_data* afe_valid}]
set_input_delay {*}$smp_outside -max 3.8 $afe_inputs
set_input_delay {*}$smp_outside -min 0.3 $afe_inputs

# Window stream to the FFT multiplexer and arbiter
set window_outputs [get_ports {win_request win_data* win_valid win_last win_overrun}]
set_output_delay {*}$core_outside -max 3.0 $window_outputs
set_output_delay {*}$core_outside -min 0.0 $window_outputs
set window_inputs [get_ports {win_grant win_ready}]
set_input_delay {*}$core_outside -max 2.5 $window_inputs
set_input_delay {*}$core_outside -min 0.0 $window_inputs

# Tones from the lane's own reorder
set tone_inputs [get_ports {tone_data* tone_index* tone_valid}]
set_input_delay {*}$core_outside -max 1.5 $tone_inputs
set_input_delay {*}$core_outside -min 0.0 $tone_inputs
set_output_delay {*}$core_outside -max 2.5 [get_ports tone_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tone_ready]

# Equalized tones to the merge at the east end
set equalized_outputs [get_ports {eq_data* eq_index* eq_flags* eq_valid}]
set_output_delay {*}$core_outside -max 3.0 $equalized_outputs
set_output_delay {*}$core_outside -min 0.0 $equalized_outputs
set_input_delay {*}$core_outside -max 3.0 [get_ports eq_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports eq_ready]

# Configuration bus to and from the packet decoder at the east end
set config_inputs [get_ports {cfg_lane_index* cfg_lane_en cfg_req cfg_write cfg_tap cfg_addr* cfg_epoch* cfg_wdata*}]
set_input_delay {*}$core_outside -max 3.0 $config_inputs
set_input_delay {*}$core_outside -min 0.0 $config_inputs
set config_outputs [get_ports {cfg_alive cfg_ack cfg_error* cfg_rdata* cfg_event cfg_status*}]
set_output_delay {*}$core_outside -max 3.0 $config_outputs
set_output_delay {*}$core_outside -min 0.0 $config_outputs

# Scan chains, chain 0 on clk_smp and the others on clk_core
set_input_delay {*}$smp_outside -max 4.0 [get_ports {scan_in[0]}]
set_input_delay {*}$smp_outside -min 0.5 [get_ports {scan_in[0]}]
set_output_delay {*}$smp_outside -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max 4.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.5 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Asynchronous resets
# Each reset may be asserted on its own, at any time, and is released through
# its own domain's two-stage reset synchronizer; the other domain sees it only
# as a synchronized level used as a synchronous clear. In the functional mode
# every register that a reset wire reaches is released by a synchronizer, and
# in the shift mode the tester holds the resets still; so removal is not
# checked. The wires have 3.5 ns of the period inside the lane, since the
# top's own wire to the lane's pin takes the other 4.0 ns (the top's
# constraints).
#
# Synthesis reads the same budget as an input delay on an ideal clock: with
# an exception on the reset ports, or with test_mode untimed, it takes every
# register that they clear as untimed and turns no enable of such a register
# into a clock gate. test_mode and scan_en stay at 0 by case analysis.
if {[info exists ::sdc_for_synthesis]} {
  set_input_delay -clock clk_core 0.0 [get_ports {test_mode scan_en}]
  set_input_delay -clock clk_core 4.0 [get_ports rst_core_n]
  set_input_delay -clock clk_smp 4.5 [get_ports rst_smp_n]
} else {
  set_max_delay -ignore_clock_latency 3.5 -from [get_ports {rst_core_n rst_smp_n}]
}
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n}]

# Crossings between clk_smp and clk_core
# The clocks are asynchronous and every crossing goes through a synchronizer
# or the FIFO's Gray pointers. Each path is bounded to one clk_core period
# without clock latency, so that the pointer bits and the FIFO word they
# qualify arrive within one period of each other. Hold is not checked.
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 7.5 -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
