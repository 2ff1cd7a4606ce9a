set ::clock_tree_built 1
source flow/common/load.tcl

# PARASITICS
# The port budgets count from the mean clock arrival, so the constraints are read again once the wires are known.
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

# VIEWS
# One corner a session: with two corners loaded, the fast view would take the slow clock-to-output times.
set corner $::env(CORNER)
write_timing_model -library_name ${::env(DESIGN)}_$corner $::env(STAGE_DIR)/${::env(DESIGN)}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
}
