# Reset pins by the top's view

source [file join $::env(FLOW_ROOT) lib platform.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset view: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {message} {
  puts "reset view: FAIL, $message"
  exit 1
}

set top [setting FLAT_TOP]
set view [setting RESET_VIEW]
set lef [setting RESET_LEF]
set points [setting RESET_POINTS_OUT]
set resets {rst_core_n rst_smp_n}
foreach file [list $view $lef] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]

# Take each reset pin's clock and table axes from the view's text
set handle [open $view]
set text [read $handle]
close $handle
set tables {}
foreach pin $resets {
  if {![regexp "\n    pin\\(\"$pin\"\\) \\{(.*?)\n    \\}" $text -> body]} {
    stop "$view has no pin $pin"
  }
  if {![regexp {related_pin : "(\w+)";\s*timing_type : setup_rising;\s*rise_constraint\((\w+)\)} $body -> clock template]} {
    stop "$pin has no rising setup table in $view"
  }
  if {![regexp "lu_table_template\\($template\\) \\{(\[^\}\]*)\\}" $text -> axes]
      || ![regexp {variable_1 : related_pin_transition;\s*variable_2 : constrained_pin_transition;} $axes]
      || ![regexp {index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);} $axes -> clock_slews reset_slews]} {
    stop "template $template of $pin has other axes than clock and reset slew"
  }
  lappend tables $pin $clock [split $clock_slews ,] [split $reset_slews ,]
}

# Wrap the top in a chip of its clock and reset pins
read_lef $platform(tech_lef)
read_lef $lef
read_liberty $view
set wrapper [file join [file dirname $points] reset_chip.v]
set handle [open $wrapper w]
puts $handle "module reset_chip (clk_core, clk_smp, rst_core_n, rst_smp_n);"
puts $handle "  input clk_core, clk_smp, rst_core_n, rst_smp_n;"
puts $handle "  $top u_top (.clk_core(clk_core), .clk_smp(clk_smp), .rst_core_n(rst_core_n), .rst_smp_n(rst_smp_n));"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design reset_chip
puts "reset view: $top by its view $view"

# Leave the chip's wire no time of its own
# With a bound of 0 ns to the top's pin, the slack is the negative of the
# arc, the part of the top's own bound that the top leaves. The periods do
# not enter a bound that ignores clock latency.
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_smp -period 8.0 [get_ports clk_smp]
set_propagated_clock [all_clocks]
foreach pin $resets {
  set_max_delay -ignore_clock_latency 0.0 -from [get_ports $pin] -to [get_pins u_top/$pin]
}

# Time every point of each table
set handle [open $points w]
set count 0
foreach {pin clock clock_slews reset_slews} $tables {
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock]
    foreach reset_slew $reset_slews {
      set_input_transition $reset_slew [get_ports $pin]
      set found [find_timing_paths -rise_from [get_ports $pin] -to [get_pins u_top/$pin] -path_delay max -group_path_count 1]
      if {$found eq ""} {
        stop "no path from $pin to u_top/$pin at slews $clock_slew and $reset_slew"
      }
      set slack [expr {[[lindex $found 0] slack] * 1e9}]
      puts $handle [format "%s %s %s %s %.4f" $pin $clock $clock_slew $reset_slew $slack]
      incr count
    }
  }
  report_checks -rise_from [get_ports $pin] -to [get_pins u_top/$pin] -digits 4
}
close $handle
puts "reset view: $count points timed into $points"
