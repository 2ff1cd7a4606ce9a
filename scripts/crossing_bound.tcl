foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design zpe
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# HANDSHAKE CROSSINGS
# Each crossing is bounded by set_max_delay of one clk period, which the fabric reset's settle register does not
# allow for. After hresetn the register slave waits two hclk cycles, which outlasts an owed acknowledge while
#   2 * T(hclk) >= 3 * T(clk) + r + a,
# with r the request's and a the acknowledge's crossing delay, setup included (Groutite-ZPE interface, After hresetn).
# Each crossing's delay is its max-delay limit less its slack.
set loops {
  commit {u_commit.request$* u_apply.u_sync.capture_q$* u_apply.acknowledge$* u_commit.u_sync.capture_q$*}
  status {u_ahb.status_request$* u_status.u_sync.capture_q$* u_status.acknowledge$* u_ahb.u_sync.capture_q\[1\]$*}
}
set limit [get_property [get_clocks clk] period]
set report [open $::env(REPORT) w]
set faults 0

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "crossing_bound: $pattern matches [llength $cells] cells"
  }
  return $cells
}

proc crossing_delay {from to limit} {
  set paths [find_timing_paths -from [one_cell $from] -to [one_cell $to] -path_delay max]
  if {[llength $paths] != 1} {
    error "crossing_bound: no timed path from $from to $to"
  }
  return [expr {$limit - [get_property [lindex $paths 0] slack]}]
}

foreach {loop cells} $loops {
  lassign $cells request capture acknowledge back
  set r [crossing_delay $request $capture $limit]
  set a [crossing_delay $acknowledge $back $limit]
  puts $report [format "%s: request %.1f ps, acknowledge %.1f ps" $loop $r $a]
  foreach clk_period $::env(CLK_PERIODS_PS) {
    set margin [expr {2 * $::env(HCLK_PERIOD_PS) - 3 * $clk_period - $r - $a}]
    puts $report [format "  clk %.1f ps, hclk %.1f ps: 2 hclk - 3 clk - r - a = %+.1f ps" $clk_period \
      $::env(HCLK_PERIOD_PS) $margin]
    if {$margin < 0} {
      incr faults
    }
  }
}
puts $report [expr {$faults ? "crossing bound: FAIL, $faults grades short" : "crossing bound: PASS"}]
close $report
if {$faults} {
  exit 1
}
