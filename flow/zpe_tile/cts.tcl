source flow/common/load.tcl

set reports $::env(STAGE_DIR)
file delete $reports/latency.rpt

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_OPTIONS)
estimate_parasitics -placement
set insertion {}
foreach corner $::env(CORNERS) {
  with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
  set report [open $reports/latency.rpt a]
  puts $report "Corner $corner\n$text"
  close $report
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
    error "cts: no latency in the report of corner $corner"
  }
  lappend insertion $corner $early $late
}
report_clock_skew -digits 1 > $reports/skew.rpt

# PORT BUDGETS
# The port delays count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set mean_arrival [mean_clock_arrival clk ss]

# REPAIR
# scan_en is left free, so the shift paths from QN to SI get hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -report_file_name $reports/placement_faults.rpt
global_connect

# REPORTS
set_case_analysis 0 [get_ports scan_en]
source flow/common/report.tcl
source flow/zpe_tile/hold_cells.tcl
report_clock_skew -digits 1 >> $reports/skew.rpt

set metrics [open $reports/metrics.txt a]
foreach {corner early late} $insertion {
  puts $metrics "insertion_${corner}_ps $early $late"
}
puts $metrics [format "mean_arrival_ss_ps %.1f" $mean_arrival]
close $metrics

write_db $reports/cts.odb
write_def $reports/cts.def
