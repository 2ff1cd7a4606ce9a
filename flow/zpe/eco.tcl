set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# EXTRACTED TIMING
# Repairs see the scan paths as in the earlier stages, with scan_en free. The constraints are read
# again on extracted wires, so that the port budgets count from the register nearest the mean
# arrival on these wires, as at sign-off.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source flow/zpe/hold_margins.tcl

proc misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set found {}
  if {$setup < 0} {
    lappend found [format "setup %.1f ps" $setup]
  }
  if {$hold < 0} {
    lappend found [format "hold %.1f ps" $hold]
  }
  if {[string trim $limits] ne ""} {
    lappend found "slew, capacitance or fanout limits"
  }
  return $found
}

set before [misses]
set record [open $reports/eco.txt w]
puts $record "before: [expr {[llength $before] ? [join $before {, }] : {no misses}}]"

# CLOCK TRIM
# The columns' delay buffers were set on global routes, on which the strip's trees come out slower
# than routed. On extracted wires each column's tiles are brought back to the mean arrival of the
# strip's flops, within half a buffer, by taking delay buffers out ahead of its tap or adding them.
source flow/zpe/tile_clock.tcl
set tile_clock [tile_clock_table $::env(TILE_LIB_SS) $::env(TILE_CLOCK_ESTIMATE)]

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The delay buffer that drives PIN, or NULL.
proc pad_ahead {pin} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clk_pad* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set strip_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"} {
    lappend strip_arrivals [get_property $pin arrival_max_rise]
  }
}
set strip_mean [mean $strip_arrivals]

set trims [dict create]
set pad_delay 0
foreach tap [$block getInsts] {
  if {![string match clk_tap_* [$tap getName]]} {
    continue
  }
  set pads {}
  set pin [$tap findITerm A]
  while {[set pad [pad_ahead $pin]] ne "NULL"} {
    lappend pads $pad
    set pin [$pad findITerm A]
  }
  if {$pad_delay == 0 && [llength $pads]} {
    set pad [lindex $pads 0]
    set pad_delay [expr {[late_arrival [$pad getName]/Y] - [late_arrival [$pad getName]/A]}]
  }
  set arrivals {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "zpe_tile"} {
      set pin "[[$iterm getInst] getName]/clk"
      set slew [get_property [get_pins $pin] slew_max_rise]
      lappend arrivals [expr {[late_arrival $pin] + 1.05 * [tile_insertion $tile_clock $slew]}]
    }
  }
  dict set trims [$tap getName] [list [mean $arrivals] $pads]
}
if {$pad_delay <= 0} {
  error "eco: no delay buffer ahead of a tap to measure"
}
set edits [dict create]
dict for {tap trim} $trims {
  lassign $trim arrival pads
  set steps [expr {round(($strip_mean - $arrival) / $pad_delay)}]
  set steps [expr {max($steps, -[llength $pads])}]
  puts $record [format "clock trim: %s tiles at %.1f ps against the strip's %.1f ps, %+d delay buffers" $tap $arrival $strip_mean $steps]
  if {$steps != 0} {
    dict set edits $tap [list $steps $pads]
  }
}

# NO CHANGE
# With nothing to mend, the routed database passes on as it is.
if {![llength $before] && ![dict size $edits]} {
  close $record
  puts "eco: no misses, the routed database passes on unchanged"
  # A copy keeps the time of its source, which make would take as older than the stage's stamp.
  foreach suffix {odb def} {
    file copy -force [file rootname $::env(DB_IN)].$suffix $reports/eco.$suffix
    file mtime $reports/eco.$suffix [clock seconds]
  }
  set_case_analysis 0 [get_ports scan_en]
  set report_parasitics extracted
  source flow/common/report.tcl
  exit
}

# Each net's pins, with the place and cell of their instance, tell afterwards which wires the edits touched.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}
set pins_before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
global_route -start_incremental

# A delay buffer is taken out by joining its output's loads to its input, and added in front of the tap.
# The clock cells are held against repairs, so they are freed for the edit.
dict for {tap edit} $edits {
  lassign $edit steps pads
  set tap_inst [$block findInst $tap]
  $tap_inst setDoNotTouch 0
  foreach pad $pads {
    $pad setDoNotTouch 0
  }
  for {set step 0} {$step < -$steps} {incr step} {
    set pad [lindex $pads $step]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $pad} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  for {set step 0} {$step < $steps} {incr step} {
    set name clk_pad_trim_${tap}_$step
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)] $name]
    $pad setLocation {*}[$tap_inst getLocation]
    $pad setPlacementStatus PLACED
    set pin [$tap_inst findITerm A]
    set input [$pin getNet]
    $pin disconnect
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$pad findITerm A] connect $input
    [$pad findITerm Y] connect $output
    $pin connect $output
    $pad setDoNotTouch 1
  }
  $tap_inst setDoNotTouch 1
  foreach pad [lrange $pads [expr {max(-$steps, 0)}] end] {
    $pad setDoNotTouch 1
  }
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
source flow/zpe/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER)

# Only new and resized cells move, so the wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set touched 0
set pins_after [net_pins]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ![dict exists $pins_before $name]} {
    continue
  }
  if {[dict get $pins_before $name] ne [dict get $pins_after $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

detailed_route -check_only -output_drc $reports/eco_drc_check.rpt -verbose 0
set report [open $reports/eco_drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $reports/placement_faults.rpt

if {$violations != 0} {
  close $record
  write_def $reports/eco_failed.def
  error "eco: $violations router violations are left, listed in $reports/eco_drc_check.rpt"
}
write_db $reports/eco.odb
write_def $reports/eco.def

# REPORTS
extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set after [misses]
puts $record "rewired nets: $touched"
puts $record "after: [expr {[llength $after] ? [join $after {, }] : {no misses}}]"
close $record
set_case_analysis 0 [get_ports scan_en]
set report_parasitics extracted
source flow/common/report.tcl
set metrics [open $reports/metrics.txt a]
puts $metrics "router_violations $violations"
close $metrics
