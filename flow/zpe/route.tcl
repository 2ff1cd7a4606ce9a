set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The stage stops on overflow, so detailed routing starts only on a clean global route.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source flow/zpe/hold_margins.tcl
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
source flow/zpe/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# A second pass only checks, and its report holds one entry for each violation that is left.
detailed_route -check_only -output_drc $reports/route_drc_check.rpt -verbose 0
set report [open $reports/route_drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $reports/placement_faults.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
if {$violations != 0} {
  write_def $reports/route_failed.def
  error "route: $violations router violations are left, listed in $reports/route_drc_check.rpt"
}
write_db $reports/route.odb
write_def $reports/route.def

# REPORTS
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
set report_parasitics extracted
source flow/common/report.tcl
set metrics [open $reports/metrics.txt a]
puts $metrics "router_violations $violations"
close $metrics
