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
set insertions {}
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
# The register that the peer shifts into now takes the new register instead.
proc join_chain {inst peer} {
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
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
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create [ord::get_db_block] "[$inst getName]_shift"]
    [$inst findITerm QN] connect $output
  }
  $next disconnect
  $next connect $output
  touch $chain_net
  touch [[$peer findITerm CLK] getNet]
  touch [[$peer findITerm SE] getNet]
  puts $::record "register [$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], after [$peer getName] in its chain"
  lappend ::insertions [$peer getName] [$inst getName]
}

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
  join_chain $inst [lindex $nearest 0 1]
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

# PORT BUFFERS
# The size and byte address inputs were unread in the released top and have no port buffer yet.
source flow/zpe/port_buffers.tcl
puts $record "port buffers: [buffer_bare_ports $::env(PORT_BUFFER)]"

# SPARES
source flow/zpe/spares.tcl

# CHAIN RECORD
# The released record with each new register after its peer. A new register takes its peer's output inverted, and
# every register behind it in the chain then holds the complement of what it held before.
set released_chains [open $::env(SCAN_RECORD)]
set lines [split [string trimright [read $released_chains] \n] \n]
close $released_chains
set chains {}
# Lines are split by pattern, since a register's name holds backslashes that a list would read as escapes.
foreach line $lines {
  if {[regexp {^chain (\S+) (\S+) \d+$} $line -> scan_in scan_out]} {
    lappend chains [list $scan_in $scan_out {} {}]
  } elseif {[regexp {^out (true|inverted)$} $line -> polarity]} {
    lset chains end 3 $polarity
  } elseif {[regexp {^\d+ (true|inverted) (\S+)$} $line -> polarity name]} {
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list [list $polarity $name]]]
  } else {
    error "eco: cannot read '$line' in $::env(SCAN_RECORD)"
  }
}
set added [dict create]
foreach {peer name} $insertions {
  set found 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set entries [lindex $chains $index 2]
    set position [lsearch -exact -index 1 $entries $peer]
    if {$position < 0} {
      continue
    }
    set flip [dict create true inverted inverted true]
    set polarity [dict get $flip [lindex $entries $position 0]]
    set behind [lmap entry [lrange $entries [expr {$position + 1}] end] {
      list [dict get $flip [lindex $entry 0]] [lindex $entry 1]
    }]
    lset chains $index 2 [concat [lrange $entries 0 $position] [list [list $polarity $name]] $behind]
    dict incr added $index
    set found 1
  }
  if {!$found} {
    error "eco: $peer is in no chain of the released record"
  }
}
# A chain that grows by an odd count would need its output inverter added or taken out.
dict for {index count} $added {
  if {$count % 2} {
    error "eco: chain [lindex $chains $index 0] takes $count new registers, an odd count"
  }
}
set chain_file [open $reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain scan_in scan_out entries out
  puts $chain_file "chain $scan_in $scan_out [llength $entries]"
  set position 0
  foreach entry $entries {
    puts $chain_file "$position [lindex $entry 0] [lindex $entry 1]"
    incr position
  }
  if {$out ne ""} {
    puts $chain_file "out $out"
  }
}
close $chain_file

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
# Every cell of the released layout keeps its place and size, and every released net its pins, so repairs size and
# buffer the new cells and the nets that touch them alone. The released flags are kept and put back at the end.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $released_names [$inst getName]] || [string match spare_* [$inst getName]]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch true
      lappend held_cells $inst
    }
  }
}
proc hold_released_nets {} {
  set held {}
  set open [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::released_names [$inst getName]] && ![string match spare_*_tie* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set open [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch true
      lappend held $net
    }
  }
  return $held
}
proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch false
  }
}
set held_nets [hold_released_nets]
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
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
puts $record "repair: [expr {[llength [$block getInsts]] - $before_repair}] cells added"
puts $record "after repair: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
detailed_placement

# ROUTING
# Every net that gained, lost or moved a pin is routed again.
proc route_touched {round} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![dict exists $::released_names [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          touch [$iterm getNet]
        }
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts $::record "round $round: nets routed again: $rerouted"
  global_route -end_incremental -congestion_report_file $::reports/congestion_$round.rpt
  set_case_analysis 0 [get_ports scan_en]
  detailed_route -output_drc $::reports/route_drc_$round.rpt -verbose 1
  detailed_route -check_only -output_drc $::reports/route_drc_check.rpt -verbose 0
  set report [open $::reports/route_drc_check.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts $::record "round $round: router violations: $violations"
  return $violations
}

# Slew, capacitance and fanout on the extracted wires of the routed nets.
proc limit_misses {} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -for_timing
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  source flow/zpe/hold_margins.tcl
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [string trim $limits]
}

set_thread_count $::env(THREADS)
set violations [route_touched 1]

# A net that the placement estimate took as short enough can miss its slew limit once routed, although the repair
# before routing keeps a fifth of each limit in hand. Such nets get one more repair of limits on their extracted
# wires, and hold only where it is missed, and are routed again.
set misses [limit_misses]
if {$misses ne ""} {
  puts $record "round 1: limits missed on extracted wires:\n$misses"
  global_route -start_incremental
  # Only the nets that miss a limit are opened to the repair. Open on all new nets, it would also buffer every
  # new net over an SRAM for sharper edges, which no limit asks for.
  set missed [dict create]
  foreach line [split $misses \n] {
    if {[regexp {^(eco_\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      dict set missed [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
  if {![dict size $missed]} {
    error "eco: the limits are missed on no net of a new cell, which the stage does not repair"
  }
  release_nets $held_nets
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $missed [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch true
      lappend held_nets $net
    }
  }
  puts $record "round 2: nets repaired: [join [dict keys $missed] {, }]"
  set before_repair [llength [$block getInsts]]
  repair_design
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only
  }
  puts $record "round 2 repair: [expr {[llength [$block getInsts]] - $before_repair}] cells added"
  detailed_placement
  set violations [route_touched 2]
  set misses [limit_misses]
}
puts $record "setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps on extracted wires"
if {$misses ne ""} {
  puts $record "limits still missed:\n$misses"
  close $record
  error "eco: slew, capacitance or fanout limits are missed on extracted wires, listed in $reports/change.txt"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -report_file_name $reports/placement_faults.rpt
release_nets $held_nets
foreach inst $held_cells {
  $inst setDoNotTouch false
}
close $record
if {$violations != 0} {
  write_def $reports/change_failed.def
  error "eco: $violations router violations are left, listed in $reports/route_drc_check.rpt"
}
write_db $reports/change.odb
write_def $reports/change.def
