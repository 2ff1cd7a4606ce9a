set ::clock_tree_built 1
source flow/common/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
source $::env(ECO_PATCH)

set record [open $reports/change.txt w]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect [find_net $net_name]
}

# Nets whose pins change, whose wires go before the router's second pass.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FILL OUT
# The router tracks what the edits touch from here on.
remove_fillers
global_route -start_incremental

set released [$block getInsts]
set start_cells [llength $released]
set released_names [dict create]
foreach inst $released {
  dict set released_names [$inst getName] 1
}

# NEW LOGIC
# The changed cones of the new netlist, copied cell by cell.
set made {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  lappend made $inst
}

# NEW REGISTERS
# Each new register takes the leaf clock and scan enable of the nearest register of its own clock, and follows that
# register in its scan chain.
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set registers {}
foreach register $eco_registers {
  lassign $register name master pins peers
  # Names in the layout escape the brackets of their bus index.
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  lappend made $inst
  lappend registers [list $inst $peers]
}

# PLACES
# A new cell starts at the mean place of the placed cells that it connects to, three times over so that chains of
# new cells settle, and is then legalized into the free sites nearest to it.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [[$peer getMaster] getType] eq "CORE"} {
        lappend found $peer
      }
    }
  }
  return $found
}

set placed [dict create]
foreach inst $released {
  dict set placed $inst 1
}
foreach round {1 2 3} {
  foreach inst $made {
    set xs {}
    set ys {}
    foreach peer [neighbours $inst] {
      if {[dict exists $placed $peer]} {
        lassign [center $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $made {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# CLOCK AND SCAN OF THE NEW REGISTERS
set stitched 0
foreach entry $registers {
  lassign $entry inst peers
  set nearest {}
  foreach peer_name $peers {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL"} {
      error "eco: register $peer_name is not in the layout"
    }
    lappend nearest [list [distance $inst $peer] $peer]
  }
  set nearest [lsort -real -index 0 $nearest]
  set peer [lindex $nearest 0 1]
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]

  # The register that the peer shifts into now takes the new register instead.
  set chain_net [[$peer findITerm QN] getNet]
  set next {}
  foreach iterm [$chain_net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "eco: [$peer getName] shifts into [llength $next] registers"
  }
  set next [lindex $next 0]
  [$inst findITerm SI] connect $chain_net
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  touch $chain_net
  touch [[$peer findITerm CLK] getNet]
  touch [[$peer findITerm SE] getNet]
  puts $record "register [$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], after [$peer getName] in its chain"
  incr stitched
}

# REWIRED INPUTS
set old_nets {}
foreach rewire $eco_rewires {
  lassign $rewire name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
}

# DEAD LOGIC
# Cells of the released layout that now drive nothing are removed, back along their inputs. Clock, tap and fill
# cells never are.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master] || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] $master"
  dict unset touched $name
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set removed_file [open $reports/removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# Nets that lost every pin go too.
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# SPARES
source flow/zpe/spares.tcl

# LEGAL PLACES
# The released cells are locked until the end of the stage, since repairs legalize what they insert and would move
# the released cells around it as well.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
global_connect
puts $record "start cells $start_cells, new cells [llength $made], spares [llength $spares], registers stitched $stitched, removed [llength $removed]"
write_db $reports/logic.odb

# REPAIR
# The new nets are timed on placement estimates, the others on their extracted wires from the released layout.
# Every cell of the released layout keeps its place and size, so repairs size and buffer the new cells and nets
# alone.
set_dont_touch [get_cells *]
foreach inst $made {
  unset_dont_touch [get_cells [$inst getName]]
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source flow/zpe/hold_margins.tcl
puts $record "before repair: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
set before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
puts $record "repair: [expr {[llength [$block getInsts]] - $before_repair}] cells added"
puts $record "after repair: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
detailed_placement

# ROUTING
# Every net that gained, lost or moved a pin is routed again.
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts $record "nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set_case_analysis 0 [get_ports scan_en]
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/route_drc_check.rpt -verbose 0
set report [open $reports/route_drc_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts $record "router violations: $violations"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -report_file_name $reports/placement_faults.rpt
unset_dont_touch [get_cells *]
close $record
if {$violations != 0} {
  write_def $reports/change_failed.def
  error "eco: $violations router violations are left, listed in $reports/route_drc_check.rpt"
}
write_db $reports/change.odb
write_def $reports/change.def
