set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
}

# TILE CLOCK INSERTION
source flow/zpe/tile_clock.tcl
set tile_clock [tile_clock_table $::env(TILE_LIB_SS) $::env(TILE_CLOCK_ESTIMATE)]

# SINKS OF CLK
# The strip's flops and SRAMs by their clock pins, and the tiles' flops by the tile's clock pin
# and the tile's insertion, derated like the rest of the path.
set sinks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"} {
    lappend sinks [list [get_full_name $pin] 0]
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "name == clk"] {
  lappend sinks [list [get_full_name $pin] 0]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == zpe_tile"] -filter "name == clk"] {
  lappend sinks [list [get_full_name $pin] 1]
}

set latest {0 ""}
set earliest {1e9 ""}
set groups [dict create]
set insertions {}
foreach sink $sinks {
  lassign $sink pin tile
  set late [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  if {$tile} {
    set late_insertion [tile_insertion $tile_clock [get_property [get_pins $pin] slew_max_rise]]
    set early_insertion [tile_insertion $tile_clock [get_property [get_pins $pin] slew_min_rise]]
    set late [expr {$late + 1.05 * $late_insertion}]
    set early [expr {$early + 0.95 * $early_insertion}]
    lappend insertions $late_insertion $early_insertion
  }
  if {$late > [lindex $latest 0]} {
    set latest [list $late $pin]
  }
  if {$early < [lindex $earliest 0]} {
    set earliest [list $early $pin]
  }
  set kind [expr {$tile ? "tile flops" : ([string match *u_sram_* $pin] ? "SRAMs" : "strip flops")}]
  dict lappend groups $kind $late
}

set record [open $reports/clock.txt w]
puts $record "clk at the slow corner with derates 0.95 and 1.05, parasitics $parasitics"
puts $record [format "tile insertion %.1f to %.1f ps at the tiles' clock pins, from %s" \
  [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions] $::env(TILE_LIB_SS)]
puts $record [format "latest arrival %.1f ps at %s" {*}$latest]
puts $record [format "earliest arrival %.1f ps at %s" {*}$earliest]
puts $record [format "skew %.1f ps, latest late against earliest early" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
dict for {kind values} $groups {
  puts $record [format "%s: %d sinks, late arrival %.1f to %.1f ps" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $record
puts [exec cat $reports/clock.txt]

report_clock_latency -include_internal_latency -digits 1 > $reports/latency.rpt
report_clock_skew -include_internal_latency -digits 1 > $reports/skew.rpt
