set reports $::env(REPORT_DIR)

# LIBRARIES, NETLIST AND PARASITICS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
set_cmd_units -time ps

# The constants are known after the first update.
worst_slack -max

# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so in shift mode the gated
# registers would go unclocked and untimed. Where that happens, the constant on scan_en is moved from the port to
# every pin that it reaches but the gates' own.
set reached [get_fanout -from [get_ports -quiet scan_en] -endpoints_only -flat -trace_arcs all]
set gates {}
set held {}
foreach pin $reached {
  if {[get_property $pin is_port]} {
    continue
  }
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gates $pin
  } else {
    dict lappend held [sta::pin_sim_logic_value $pin] $pin
  }
}
set stopped_gates [llength [lsearch -all [lmap pin $gates {sta::pin_sim_logic_value $pin}] 1]]
set moved 0
if {$stopped_gates} {
  unset_case_analysis [get_ports scan_en]
  foreach value {0 1} {
    if {[dict exists $held $value]} {
      set_case_analysis $value [dict get $held $value]
      incr moved [llength [dict get $held $value]]
    }
  }
}
check_setup -verbose > $reports/check_setup.rpt

# PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]

# UNCLOCKED REGISTERS
set unclocked 0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  incr registers
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
  }
}

set metrics [open $reports/metrics.txt w]
puts $metrics "design $::env(DESIGN)"
puts $metrics [format "setup_wns_ps %.1f" $setup]
puts $metrics [format "hold_wns_ps %.1f" $hold]
puts $metrics "registers $registers"
puts $metrics "unclocked_registers $unclocked"
puts $metrics "clock_gates_freed $stopped_gates"
puts $metrics "scan_enable_pins_held $moved"
close $metrics

if {$unclocked} {
  error "handoff_timing: $unclocked of $registers registers without a clock"
}
puts "handoff_timing: [file tail $::env(SDC_FILE)]: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
