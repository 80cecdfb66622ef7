# Layout picture of a saved stage, drawn by OpenROAD from its DEF

source [file join $::env(FLOW_ROOT) lib platform.tcl]
source [file join $::env(FLOW_ROOT) $::env(FLOW_BLOCK) setup.tcl]
set stage $::env(PICTURE_STAGE)
set results $::env(FLOW_RESULTS)

# read the views that the DEF names
read_lef $platform(tech_lef)
read_lef $platform(cell_lef)
foreach macro $design(srams) {
  read_lef [file join $platform(sram_lef) $macro.lef]
}
foreach {lef lib} $design(blocks) {
  read_lef $lef
}
read_def [file join $results $stage.def]

# draw the whole die, with supply nets only for the grid; without an area the
# offscreen view has no size and nothing is written
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] \
  [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]]
gui::set_display_controls "Misc/Instances/names" visible false
set show_supply [string match *pdn* $stage]
gui::set_display_controls "Nets/Power" visible $show_supply
gui::set_display_controls "Nets/Ground" visible $show_supply
set image [file join $results reports $stage.png]
file delete $image
save_image -area $area -width 1200 $image
if {![file exists $image]} {
  error "picture: no image written for $stage"
}
puts "picture: wrote $image"
