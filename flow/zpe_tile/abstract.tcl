source flow/common/load.tcl

# VIEWS
# One corner a session: with two corners loaded, the fast view would take the slow clock-to-output times.
estimate_parasitics -placement
set corner $::env(CORNER)
write_timing_model -library_name ${::env(DESIGN)}_$corner $::env(STAGE_DIR)/${::env(DESIGN)}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
}
