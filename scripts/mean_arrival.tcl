# LIBRARIES, NETLIST AND PARASITICS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# CLOCKS, MODE, DRIVERS, LOADS AND DERATES
read_sdc $::env(SDC_HEAD)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# An arrival read before the first full update crashed this OpenSTA, so the update comes first.
worst_slack -max
worst_slack -min

# MEAN ARRIVALS
# Every register of the level counts once, at the middle of its early and late rising arrival. The tiles and SRAMs are
# macros, not registers of the level.
set out [open $::env(ARRIVALS) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set rising [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] != [llength $rising]} {
    error "mean_arrival: $clock: [expr {[llength $pins] - [llength $rising]}] registers on the falling edge"
  }

  set count 0
  set early_sum 0.0
  set late_sum 0.0
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      error "mean_arrival: $clock: no arrival at [get_full_name $pin]"
    }
    incr count
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
  }
  if {$count == 0} {
    error "mean_arrival: $clock: no register of the level"
  }

  set early [expr {$early_sum / $count}]
  set late [expr {$late_sum / $count}]
  puts $out [format "%s registers %d early_ps %.3f late_ps %.3f mean_ps %.3f" $clock $count $early $late \
    [expr {($early + $late) / 2}]]
}
close $out
puts "mean_arrival: [file tail $::env(ARRIVALS)] written"
