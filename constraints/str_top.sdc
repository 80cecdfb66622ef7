# Top constraints of both modes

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
# Neighbouring blocks drive every input from a mid-size buffer, and each
# output sees a short stub and the input buffer of its receiver.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_smp}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set smp_outside [at_mean_arrival clk_smp]

# AFE samples of the four lanes, south edge
set afe_inputs [get_ports {afe0_* afe1_* afe2_* afe3_*}]
set_input_delay {*}$smp_outside -max 3.6 $afe_inputs
set_input_delay {*}$smp_outside -min 0.3 $afe_inputs

# FFT samples and tones, north edge
set fft_inputs [get_ports {fft_smp_ready fft_tone_data* fft_tone_valid}]
set_input_delay {*}$core_outside -max 4.9 $fft_inputs
set_input_delay {*}$core_outside -min 0.0 $fft_inputs
set fft_outputs [get_ports {fft_smp_data* fft_smp_valid fft_tone_ready}]
set_output_delay {*}$core_outside -max 4.9 $fft_outputs
set_output_delay {*}$core_outside -min 0.0 $fft_outputs

# Demapper, east edge
set_input_delay {*}$core_outside -max 3.0 [get_ports dmp_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dmp_ready]
set demapper_outputs [get_ports {dmp_data* dmp_valid}]
set_output_delay {*}$core_outside -max 3.0 $demapper_outputs
set_output_delay {*}$core_outside -min 0.0 $demapper_outputs

# Configuration packets, east edge
set packet_inputs [get_ports {pkt_in_data* pkt_in_valid pkt_out_ready}]
set_input_delay {*}$core_outside -max 3.4 $packet_inputs
set_input_delay {*}$core_outside -min 0.0 $packet_inputs
set packet_outputs [get_ports {pkt_in_ready pkt_out_data* pkt_out_valid}]
set_output_delay {*}$core_outside -max 3.4 $packet_outputs
set_output_delay {*}$core_outside -min 0.0 $packet_outputs

# Scan chains, chain 10L of lane L on clk_smp and all others on clk_core
set smp_chains {0 10 20 30}
set smp_scan_inputs {}
set smp_scan_outputs {}
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain in $smp_chains} {
    lappend smp_scan_inputs "scan_in\[$chain\]"
    lappend smp_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$smp_outside -max 2.0 [get_ports $smp_scan_inputs]
set_input_delay {*}$smp_outside -min 0.5 [get_ports $smp_scan_inputs]
set_output_delay {*}$smp_outside -max 2.0 [get_ports $smp_scan_outputs]
set_output_delay {*}$smp_outside -min 0.0 [get_ports $smp_scan_outputs]
set_input_delay {*}$core_outside -max 2.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.5 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 2.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]

# Asynchronous resets
# Each reset may be asserted on its own, at any time, and is released through
# its own domain's two-stage reset synchronizers, at the top and in each lane;
# the other domain sees it only as a synchronized level used as a synchronous
# clear. In the functional mode every register that a reset wire reaches is
# released by a synchronizer, and in the shift mode the tester holds the
# resets still; so removal is not checked, and the wires are bounded to one
# clk_core period. In the shift mode the reset synchronizers are bypassed and
# a port's wire runs on inside each lane to all its registers, which the
# lane's view does not show: the wire to the lane's pins gets 4.0 ns, and the
# lane's own constraints give the rest, 3.5 ns.
#
# Synthesis reads the whole period as an input delay of 0 on an ideal clock:
# with an exception on the reset ports, or with test_mode untimed, it takes
# every register that they clear as untimed and turns no enable of such a
# register into a clock gate. test_mode and scan_en stay at 0 by case
# analysis.
if {[info exists ::sdc_for_synthesis]} {
  set_input_delay -clock clk_core 0.0 [get_ports {test_mode scan_en}]
  set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
  set_input_delay -clock clk_smp 0.0 [get_ports rst_smp_n]
} else {
  set_max_delay -ignore_clock_latency 7.5 -from [get_ports {rst_core_n rst_smp_n}]
  set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_core_n rst_smp_n}] \
    -to [get_pins {u_lane*/rst_core_n u_lane*/rst_smp_n}]
}
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n}]
