# Shared setup of the equivalence jobs

# Liberty of the cells and SRAMs at the slow corner
proc kit_libraries {} {
  global env
  set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
  set libraries [list [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]]
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries [file join $kit sg13g2_sram lib ${sram}_slow_1p08V_125C.lib]
  }
  return $libraries
}

# Empty the real work folder of a job's earlier files, with the inputs one
# level below it, as eqcheck wants
proc clean_work {work outputs} {
  file mkdir $work
  set work [exec realpath $work]
  file delete -force [file join $work in] {*}[lmap output $outputs {file join $work $output}]
  file mkdir [file join $work in]
  return $work
}
