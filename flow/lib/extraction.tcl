# Corner parasitics of a routed layout, as sign-off extracts them
#
# Runs in the open OpenROAD on the layout's DEF, since the router's own
# extraction reads about 8% more capacitance on the median net than sign-off
# does on the same DEF and rules (runs/parasitics-1-corner-views.rst). The
# kit's rules hold only the nominal case: sign-off's slow and fast corners
# are that extraction with capacitance at 1.12 and 0.88 of nominal and
# resistance left nominal (the *C_UNIT of its corner SPEF files), with the
# cut resistances of the technology LEF.
#
# Environment: FLOW_ROOT, EXTRACT_SETUP (the level's setup.tcl), EXTRACT_DEF,
# EXTRACT_PREFIX (each corner's SPEF is PREFIX_CORNER.spef).

source [file join $::env(FLOW_ROOT) lib platform.tcl]
source $::env(EXTRACT_SETUP)
set extraction(capacitance) {slow 1.12 typ 1.0 fast 0.88}

# layouts as the kit and the level's setup name them
read_lef $platform(tech_lef)
read_lef $platform(cell_lef)
foreach macro $design(srams) {
  read_lef [file join $platform(sram_lef) $macro.lef]
}
foreach {lef lib} $design(blocks) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
    error "extraction: cut layer [$layer getName] has no resistance in the technology LEF"
  }
}
extract_parasitics -ext_model_file [file join $platform(folder) rcx_patterns.rules]
set nominal $::env(EXTRACT_PREFIX)_nominal.spef
write_spef $nominal

# corners by the capacitance unit
dict for {corner scale} $extraction(capacitance) {
  set input [open $nominal]
  set output [open $::env(EXTRACT_PREFIX)_$corner.spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {$scaled != 1} {
    error "extraction: $nominal has $scaled capacitance units"
  }
  puts "extraction: $corner parasitics of [[ord::get_db_block] getName], capacitance at [format %.2f $scale] of nominal"
}
file delete $nominal
