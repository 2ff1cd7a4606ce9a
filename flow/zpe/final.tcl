set ::clock_tree_built 1
source flow/common/load.tcl

set reports $::env(STAGE_DIR)

# LAYOUT AND NETLIST
# Taps and fillers have no function, so the netlist leaves them out.
write_db $reports/final.odb
write_def $reports/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $reports/final.v

# PARASITICS
# The platform's rules hold a single model, so every corner's file comes from the same extraction.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
foreach corner $::env(CORNERS) {
  write_spef $reports/final_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $reports/final_$corner.spef
}
read_sdc $::env(SDC_FILE)

# REPORTS
set report_parasitics extracted
source flow/common/report.tcl
file delete $reports/latency.rpt $reports/skew.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/latency.rpt
  report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $reports/skew.rpt
}
