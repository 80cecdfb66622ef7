# IHP SG13G2 platform

set platform(kit)     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform(folder)  [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set platform(rc_file) [file join $platform(folder) setRC.tcl]

# technology and cells as sign-off reads them; its technology LEF names the
# via rules differently from the kit's
set platform(tech_lef) [file join $platform(folder) lef sg13g2_tech.lef]
set platform(cell_lef) [file join $platform(folder) lef sg13g2_stdcell.lef]
set platform(sram_lef) [file join $platform(kit) sg13g2_sram lef]
set platform(sram_lib) [file join $platform(kit) sg13g2_sram lib]

# corners
set platform(corner,slow) {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
set platform(corner,fast) {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
set platform(corner,typ)  {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}

set platform(site)       CoreSite
set platform(row_height) 3.78
set platform(site_width) 0.48

# routing tracks on the cells' own grid
set platform(tracks) {
  Metal1    0.48 0.42
  Metal2    0.48 0.42
  Metal3    0.48 0.42
  Metal4    0.48 0.42
  Metal5    0.48 0.42
  TopMetal1 2.28 2.28 1.46
  TopMetal2 4.0  4.0  2.0
}

# scan twins of the plain registers
set platform(scan_twin) {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set platform(clock_gate) sg13g2_slgcp_1
set platform(buffer)     sg13g2_buf_4
