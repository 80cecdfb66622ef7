# Top session at two corners

# Read the views of the slow and fast corners and a saved stage, so that
# repairs see setup at the slow corner and hold at both
proc load_stage_corners {name} {
  global platform design
  define_corners slow fast
  read_lef $platform(tech_lef)
  read_lef $platform(cell_lef)
  foreach macro $design(srams) {
    read_lef [file join $platform(sram_lef) $macro.lef]
  }
  foreach {lef lib} $design(blocks) {
    read_lef $lef
  }

  foreach corner {slow fast} {
    lassign $platform(corner,$corner) cell_lib sram_suffix
    read_liberty -corner $corner [file join $platform(kit) sg13g2_stdcell lib $cell_lib]
    foreach macro $design(srams) {
      read_liberty -corner $corner [file join $platform(sram_lib) ${macro}_$sram_suffix.lib]
    }
    # each block view of this corner sits beside the slow one
    foreach {lef lib} $design(blocks) {
      read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
    }
  }

  read_db [file join [flow_env FLOW_RESULTS] $name.odb]
  read_constraints
  source $platform(rc_file)
}

# Read the functional constraints with the scan enable and test mode left
# free, so that repairs also see the shift paths that sign-off times in the
# shift mode
proc read_constraints {} {
  global timing
  read_sdc [flow_env FLOW_SDC]
  foreach port $timing(free_ports) {
    unset_case_analysis [get_ports $port]
  }
}
