set reports $::env(STAGE_DIR)
# A stage sets report_parasitics to global_routing, or to extracted once it has read its own parasitics.
if {![info exists report_parasitics]} {
  set report_parasitics placement
}
if {$report_parasitics ne "extracted"} {
  estimate_parasitics -$report_parasitics
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $reports/setup_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $reports/setup_outputs.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

set metrics [open $reports/metrics.txt w]
puts $metrics [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $metrics [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $metrics [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $metrics [format "cell_area_um2 %.1f" [sta::format_area [rsz::design_area] 1]]
puts $metrics "instances [llength [[ord::get_db_block] getInsts]]"
close $metrics
report_wns
report_tns
report_worst_slack -min
report_design_area
