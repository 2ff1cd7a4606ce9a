# Behind a tree the port budgets follow it, and routed stages pass their extracted parasitics.
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
source flow/common/load.tcl
if {[info exists ::env(CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILES)]} {
  foreach {corner file} $::env(SPEF_FILES) {
    read_spef -corner $corner $file
  }
  set report_parasitics extracted
} elseif {[info exists ::env(CLOCK_TREE)]} {
  set report_parasitics placement
  estimate_parasitics -placement
}
if {[info exists ::env(CLOCK_TREE)]} {
  read_sdc $::env(SDC_FILE)
}
source flow/common/report.tcl
check_setup -verbose > $::env(STAGE_DIR)/check_setup.rpt
