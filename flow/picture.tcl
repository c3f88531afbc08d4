# placed design picture

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins without the grid. A routed layout also shows
# its signal and clock wires.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
if {[info exists ::env(FLOW_ROUTED)]} {
  foreach layer {M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
# Give the die as the area, since an offscreen window has no view to save.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -resolution 0.25 -area $area $::env(FLOW_PICTURE)
