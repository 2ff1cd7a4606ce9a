# Worst setup path to every endpoint below a slack bound, one line each, for the path classes of the release notes.
# LEVEL is tile (the tile's layout alone), top (the top's layout with the tiles and SRAMs by their Liberty) or flat
# (both layouts, each tile's parasitics read at every instance). Output: OUT_FILE, tab-separated slack in ps,
# startpoint, endpoint, start clock and end clock; also the hold figure of the run in OUT_FILE.hold.
set level $::env(LEVEL)
set bound $::env(SLACK_BOUND_PS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$level eq "flat"} {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design zpe
  foreach row {0 1} {
    foreach column {0 1 2 3 4 5 6 7} {
      read_spef -path u_tile_r${row}_c${column} $::env(TILE_SPEF)
    }
  }
  read_spef $::env(TOP_SPEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(OUT_FILE) w]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
foreach end $ends {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set sclock [get_property $end startpoint_clock]
  set eclock [get_property $end endpoint_clock]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $end slack] \
    [get_full_name $start] [get_full_name $stop] \
    [expr {$sclock eq "" ? "-" : [get_name $sclock]}] [expr {$eclock eq "" ? "-" : [get_name $eclock]}]]
}
close $out
set hold [open $::env(OUT_FILE).hold w]
puts $hold [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $hold [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $hold [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $hold
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(OUT_FILE).paths
