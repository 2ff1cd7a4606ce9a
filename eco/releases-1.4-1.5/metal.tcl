set ::clock_tree_built 1
source flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set record [open $reports/metal.txt w]

# BASE
# Every cell's master, place, orientation and status, filler and tap cells included, to be compared at the end.
proc placement {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set base_cells [placement]

# EDITS
# One line 'connect INSTANCE PIN NET' an edit. A net that the base lacks is created. A net that loses or gains a pin
# loses its wires, so that the router gives it new ones.
set global_routing_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $global_routing_layers $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

set touched [dict create]
set edited_pins {}
set edits 0
set file [open $::env(EDITS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
    error "metal: $::env(EDITS) line $number is no 'connect INSTANCE PIN NET': $line"
  }
  lassign $line verb name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: line $number names no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: line $number, $name has no pin $pin"
  }
  # Only a net named eco_* is new. Any other name must be the base's, so an edit list written for another base fails.
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "metal: line $number names no net $net_name of the base, and a new net's name starts with eco_"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts $record "new net $net_name"
  }
  # The spare cells and their ties are held against repairs, and are freed for the edit alone.
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "metal: line $number, $name/$pin is on $net_name already"
    }
    dict set touched [$old getName] 1
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
  dict set touched $net_name 1
  lappend edited_pins $name/$pin
  puts $record [format "%s/%s: %s -> %s" $name $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
  incr edits
}
close $file
if {$edits == 0} {
  error "metal: $::env(EDITS) holds no edit"
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $record "edits: $edits, nets rewired: [dict size $touched]"

# Each rewired net keeps exactly one driver, a cell output or an input port.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "metal: net $name has $drivers drivers after the edits"
  }
}

# ROUTING
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/metal_drc.rpt -verbose 1

detailed_route -check_only -output_drc $reports/metal_drc_check.rpt -verbose 0
set report [open $reports/metal_drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts $record "router violations: $violations"

# BASE LAYERS
# The edits must leave every cell as the base has it.
set moved {}
set after_cells [placement]
dict for {name cell} $base_cells {
  if {![dict exists $after_cells $name]} {
    lappend moved "$name removed"
  } elseif {[dict get $after_cells $name] ne $cell} {
    lappend moved "$name: $cell -> [dict get $after_cells $name]"
  }
}
dict for {name cell} $after_cells {
  if {![dict exists $base_cells $name]} {
    lappend moved "$name added"
  }
}
puts $record "cells changed: [llength $moved]"
foreach line [lrange $moved 0 19] {
  puts $record "  $line"
}

if {$violations != 0 || [llength $moved] != 0} {
  close $record
  write_def $reports/metal_failed.def
  error "metal: $violations router violations and [llength $moved] changed cells, see $reports/metal.txt"
}
write_db $reports/metal.odb
write_def $reports/metal.def

# REPORTS
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_sdc $::env(SDC_FILE)
puts $record [format "setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $record
set report_parasitics extracted
source flow/common/report.tcl

# Paths through every edited pin
set edited_rpt [open $reports/edited_paths.rpt w]
close $edited_rpt
foreach pin $edited_pins {
  foreach delay {max min} {
    report_checks -path_delay $delay -through [get_pins $pin] -digits 1 >> $reports/edited_paths.rpt
  }
}
