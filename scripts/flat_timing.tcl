set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)

# LIBRARIES AND NETLISTS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design zpe

# PARASITICS
# Each tile's file describes its own nets, so it is read at every instance.
foreach row {0 1} {
  foreach column {0 1 2 3 4 5 6 7} {
    read_spef -path u_tile_r${row}_c${column} $::env(TILE_SPEF)
  }
}
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
# With a built tree the port budgets count from the mean clock arrival. Ideal clocks serve only for layouts without
# a tree, and leave the insertion unmeasured, which fails the check.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC_FILE)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
check_setup -verbose > $reports/check_setup.rpt

# ANNOTATION
# A driver without parasitics counts only if its net has a load and a timed signal. Unused inputs have no load, and
# the nets behind tie cells carry a constant, which has no arrival.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set annotation [open $reports/annotation.rpt]
set unannotated {}
while {[gets $annotation line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "flat_timing: unannotated driver '$name' not found in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {![llength $loads] && ![llength $outputs]} {
    continue
  }
  with_output_to_variable arrival [list report_arrival $driver]
  if {[string trim $arrival] ne ""} {
    lappend unannotated [get_full_name $net]
  }
}
close $annotation

# PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold.rpt

set faults {}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {$setup < 0} {
  lappend faults "setup slack [format %.1f $setup] ps"
}
if {$hold < 0} {
  lappend faults "hold slack [format %.1f $hold] ps"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded nets without parasitics, such as [lindex $unannotated 0]"
}

# BOUNDARY HOPS
# The worst setup and hold slack through each tile's receiving pins, by class: the chain from the west neighbour (or
# the strip's launch flops), the north row's results into the south row, the south row's results to the ports, and
# the scan chains from the west neighbour in shift mode. Column 7 is nearest the clock corner, column 0 farthest.
proc hop_slack {pins path_delay {to {}}} {
  set options [list -through $pins -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {$to ne ""} {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    return [list none -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

if {$mode eq "func"} {
  set hop_classes {chain {0 1} chain_in* {} pass {1} up_* {} result {1} {own_* pass_*} outputs}
} else {
  set hop_classes {scan {0 1} scan_in* {}}
}
set hops [open $reports/hops.txt w]
puts $hops "class tile setup_ps hold_ps setup_endpoint hold_endpoint"
foreach {class rows patterns to} $hop_classes {
  foreach row $rows {
    foreach column {0 1 2 3 4 5 6 7} {
      set tile u_tile_r${row}_c${column}
      set pins [get_pins [lmap pattern $patterns {string cat $tile/ $pattern}]]
      if {![llength $pins]} {
        error "flat_timing: no $class pins on $tile"
      }
      set endpoints [expr {$to eq "outputs" ? [all_outputs] : {}}]
      lassign [hop_slack $pins max $endpoints] hop_setup setup_end
      lassign [hop_slack $pins min $endpoints] hop_hold hold_end
      if {$hop_setup eq "none" || $hop_hold eq "none"} {
        lappend faults "$class hop into $tile has no timed path"
      }
      puts $hops "$class $tile $hop_setup $hop_hold $setup_end $hold_end"
    }
  }
}
close $hops

# CLOCK INSERTION
# The arrival at each flop's clock pin, early and late, from the report of that pin. Macros are not flops. A flop
# whose clock a constant stops (a deskew stage that the column strap leaves unused) has no arrival in func mode.
proc clock_arrivals {clock} {
  set head "($clock ^) r "
  set early {}
  set late {}
  set stopped 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {[string trim $report] eq ""} {
      incr stopped
      continue
    }
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f first last] != 2} {
      error "flat_timing: unreadable arrival at [get_full_name $pin]: $report"
    }
    lappend early $first
    lappend late $last
  }
  return [list $early $late $stopped]
}

set metrics [open $reports/metrics.txt w]
puts $metrics "mode $mode"
puts $metrics "corner $corner"
puts $metrics [format "setup_wns_ps %.1f" $setup]
puts $metrics [format "setup_tns_ps %.1f" $total]
puts $metrics [format "hold_wns_ps %.1f" $hold]
puts $metrics [format "hold_tns_ps %.1f" $hold_total]
puts $metrics "unannotated_loaded_nets [llength $unannotated]"

foreach clock {clk hclk} {
  if {!$propagated} {
    lappend faults "$clock: ideal clocks, insertion and skew not measured"
    continue
  }
  lassign [clock_arrivals $clock] early late stopped
  puts $metrics [format "${clock}_flops %d" [llength $late]]
  puts $metrics [format "${clock}_stopped_flops %d" $stopped]
  if {($stopped && $mode ne "func") || ![llength $late]} {
    lappend faults "$clock: $stopped flops without a clock arrival, [llength $late] with one"
    continue
  }
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$late]}]
  puts $metrics [format "${clock}_insertion_max_ps %.1f" $latest]
  puts $metrics [format "${clock}_insertion_min_ps %.1f" $earliest]
  puts $metrics [format "${clock}_skew_ps %.1f" $skew]
  puts $metrics [format "${clock}_spread_ocv_ps %.1f" [expr {$latest - $earliest}]]
  if {$clock eq "clk" && $latest > $insertion_limit} {
    lappend faults [format "clk insertion %.1f ps over %s ps" $latest $insertion_limit]
  }
  if {$clock eq "clk" && $skew > $skew_limit} {
    lappend faults [format "clk skew %.1f ps over %s ps" $skew $skew_limit]
  }
}
close $metrics

foreach fault $faults {
  puts "FAULT: $mode $corner: $fault"
}
if {[llength $faults]} {
  error "flat_timing: $mode $corner: [llength $faults] faults"
}
puts "flat_timing: $mode $corner: PASS"
