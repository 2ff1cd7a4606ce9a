foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# The display controls work only in the viewer, which runs here without a window. The macros'
# fill is left out, since the viewer draws it in coarse blocks at this scale, and narrower
# pictures leave the standard cells out. A routed layout shows the signal layers that
# TOP_LAYERS names.
set layers [expr {[info exists ::env(TOP_LAYERS)] ? $::env(TOP_LAYERS) : {}}]
set width [expr {[info exists ::env(TOP_WIDTH)] ? $::env(TOP_WIDTH) : 2000}]
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  if {[llength $layers]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/Macro" visible false
  gui::set_display_controls "Blockages/*" visible false
  save_image -width $width $::env(TOP_IMAGE)
} false
