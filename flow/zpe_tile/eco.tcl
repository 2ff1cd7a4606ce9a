set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# EXTRACTED TIMING
proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(STAGE_DIR)/$name.spef
  }
}
extract routed

# Misses are judged and repaired as in the earlier stages, with scan_en free so that the shift paths count too.
unset_case_analysis [get_ports scan_en]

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

# NO CHANGE
# With nothing to mend, the routed database passes on as it is.
if {![llength $before]} {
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
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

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

# ROUTE
# Wires of nets whose pins changed or moved are removed, and the router wires them again.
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
set report [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $reports/placement_faults.rpt

if {$violations != 0} {
  close $record
  write_def $reports/eco_failed.def
  error "eco: $violations router violations are left, listed in $reports/eco_drc.rpt"
}
write_db $reports/eco.odb
write_def $reports/eco.def

# REPORTS
extract repaired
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
