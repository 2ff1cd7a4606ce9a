foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# The display controls work only in the viewer, which runs here without a window. The macros'
# fill is left out, since the viewer draws it in coarse blocks at this scale, and narrower
# pictures leave the standard cells out.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/Macro" visible false
  gui::set_display_controls "Blockages/*" visible false
  save_image -width 2000 $::env(TOP_IMAGE)
} false
