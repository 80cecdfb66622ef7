# Synthesis of one level

# Take level, output folder, constraints, threads and sources from the command line
lassign $argv level out_dir sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
puts "synth: $level into $out_dir, [llength $rtl_files] RTL files, $threads threads"

set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cell_lib [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
set srams {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Read the slow corner, macros last
read_liberty $cell_lib
foreach sram $srams {
  read_liberty [file join $kit sg13g2_sram lib ${sram}_slow_1p08V_125C.lib]
}

# Read the technology so that wires come from the layers, not a wire-load model
read_lef -tech [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
foreach sram $srams {
  read_lef [file join $kit sg13g2_sram lef $sram.lef]
}

# Bar cells that only later steps may place
# Clock gates are the RTL's regional gates and those that synthesis makes of
# register enables, all of the kind with a test enable; scan flops come from
# the scan step, latches only as lockups, and delay cells only from hold
# repair.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# The reset ports, so that registers cleared through the reset synchronizers
# count as reset and their enables may become clock gates
set_reset_inputs {rst_core_n rst_smp_n}

# Read the RTL, the hardened lane left as a box at the top
if {$level eq "str_top"} {
  read_rtl -top $level -blackbox str_lane $rtl_files
} else {
  read_rtl -top $level $rtl_files
}

# The constraints time the reset ports for synthesis by input delays, not by
# the exceptions of layout and sign-off (see the level's constraints)
set ::sdc_for_synthesis 1
read_sdc -read_dir /opt/signoff $sdc

# Build for 5% more late derate than layout signs off with, to leave room
# for what placement and the clock tree lose
set_timing_derate -late -cell_delay 1.10

# Keep the instantiated clock gates, also one that the RTL holds open
set gates [get_cells -hierarchical *.u_cell]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the SRAM wrappers as written, so that the macro pins carry the RTL's
# values also while a macro is idle
set wrappers [get_cells -quiet -hierarchical {*.u_sram *.u_bank0 *.u_bank1}]
puts "synth: [llength $wrappers] SRAM wrappers and macros kept"
if {[llength $wrappers]} {
  set_dont_touch $wrappers
}

# Turn the enables of registers into clock gates. A gate drives at most the
# library's fanout limit of registers, so that it takes the place of a leaf
# buffer of the clock tree. Its test enable is tied low here and joined to
# scan_en by the scan step of the layout.
set_clock_gating -cells sg13g2_slgcp_1

synthesize -stages [file join $out_dir stages]

# Write the netlist and reports
write_netlist [file join $out_dir $level.v]
write_register_record [file join $out_dir registers.tsv]
report_results > [file join $out_dir results.rpt]
report_cell_usage > [file join $out_dir cells.rpt]
report_checks -path_count 20 -digits 3 > [file join $out_dir paths.rpt]
report_estimate -path_count 4 > [file join $out_dir estimate.rpt]
report_check_types -violators > [file join $out_dir limits.rpt]
report_self_check > [file join $out_dir self_check.rpt]
# Count logic cells as the size check does, without buffers, ties and macros
set logic_cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
    continue
  }
  if {[string match RM_IHPSG13_* $master] || $master eq "str_lane"} {
    continue
  }
  incr logic_cells
}
puts "synth: $logic_cells logic cells"
puts "synth: worst slack [format %.3f [worst_slack -max]] ns, total negative [format %.3f [total_negative_slack -max]] ns"
