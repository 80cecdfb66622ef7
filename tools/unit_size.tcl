# Synthesis by unit

# Usage: gatesyn tools/unit_size.tcl LEVEL OUT_DIR SDC THREADS LAGS RTL_FILES...
lassign $argv level out_dir sdc threads lags
set argv [lreplace $argv 4 4]

# Keep every module of the RTL and set the lane's LAGS, then run
# tools/synth.tcl unchanged. With -across the logic is still optimised over
# the borders before the cells are grouped into their modules, so the counts
# stay close to the flat build.
rename read_rtl read_rtl_as_written
proc read_rtl {args} {
  global level lags
  set_keep_hierarchy -all -across
  if {$level eq "str_lane"} {
    set args [linsert $args 0 -parameter LAGS=$lags]
  }
  puts "unit size: $level with every module kept[expr {$level eq "str_lane" ? ", LAGS = $lags" : ""}]"
  read_rtl_as_written {*}$args

  # Keep the clock gates and SRAM wrappers by their hierarchical names too.
  # The patterns of tools/synth.tcl name flattened instances, which find
  # nothing once the modules stay.
  set kept [get_cells -quiet -hierarchical {u_cell u_sram u_bank0 u_bank1}]
  puts "unit size: [llength $kept] clock gates, SRAM wrappers and macros kept by hierarchical name"
  if {[llength $kept]} {
    set_dont_touch $kept
  }
}

source [file join [file dirname [info script]] synth.tcl]

# Count the whole level for the check that its units add up
set registers 0
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property $cell is_memory]} {
    incr registers
  }
}
puts "unit size: $level holds [llength [get_cells *]] cells and $registers registers in all"
