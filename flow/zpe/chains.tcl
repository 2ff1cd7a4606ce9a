# TRACING
# The net on the far side of a buffer, an inverter or a clock gate that drives NET, or NULL.
proc net_behind {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$inst findITerm CLK] getNet]
    }
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $master]} {
      return [[lindex $inputs 0] getNet]
    }
  }
  return NULL
}

# The port or flop that NET comes from, through buffers, inverters and clock gates.
proc net_origin {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] getName]
      }
    }
    set net [net_behind $net]
  }
  return ""
}

# CLOCKS
set domain [dict create]
set compute {}
set fabric {}
foreach flop [scan_flops] {
  set inst [lindex $flop 0]
  set clock [net_origin [[$inst findITerm CLK] getNet]]
  dict set domain [$inst getName] $clock
  switch $clock {
    clk { lappend compute $flop }
    hclk { lappend fabric $flop }
    default { error "chains: [$inst getName] is clocked from '$clock'" }
  }
}

# SYNCHRONIZERS
# A first stage takes its data from the other clock or from rst_n. It is followed in its chain by
# its own second stage, so that no chain ends on it and its output reaches no other flop.
set second_stage [dict create]
foreach flop [concat $compute $fabric] {
  set name [[lindex $flop 0] getName]
  set from [net_origin [[[lindex $flop 0] findITerm D] getNet]]
  if {$from eq "rst_n" || ([dict exists $domain $from] && [dict get $domain $from] ne [dict get $domain $name])} {
    dict set second_stage $name ""
  }
}
foreach flop [concat $compute $fabric] {
  set from [net_origin [[[lindex $flop 0] findITerm D] getNet]]
  if {[dict exists $second_stage $from]} {
    dict set second_stage $from $flop
  }
}
dict for {first second} $second_stage {
  if {$second eq ""} {
    error "chains: synchronizer stage $first drives no second stage"
  }
}
set seconds [lmap flop [dict values $second_stage] {[lindex $flop 0] getName}]

proc pair_stages {flops second_stage seconds} {
  set paired {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {$name in $seconds} {
      continue
    }
    lappend paired $flop
    if {[dict exists $second_stage $name]} {
      lappend paired [dict get $second_stage $name]
    }
  }
  return $paired
}

# LEAF ORDER
# The chains are stitched once the tree is built, so that a shift crosses from one clock leaf to
# another only where the launching leaf is no earlier than the capturing one, up to STEP ps. The
# leaves are taken from the latest mean arrival to the earliest in steps of STEP ps, the leaves of
# one step nearest first, and the flops of one leaf in columns.
proc leaf_order {flops step column} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set ranked {}
  dict for {net members} $leaves {
    set arrivals [lmap flop $members {late_arrival [[lindex $flop 0] getName]/CLK}]
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / $count}]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$arrivals] / $count}] $x $y $members]
  }
  set latest [tcl::mathfunc::max {*}[lmap leaf $ranked {lindex $leaf 0}]]
  set steps [dict create]
  foreach leaf $ranked {
    dict lappend steps [expr {int(($latest - [lindex $leaf 0]) / $step)}] $leaf
  }

  set ordered {}
  set here_x 0.0
  set here_y 0.0
  foreach index [lsort -integer [dict keys $steps]] {
    set left [dict get $steps $index]
    while {[llength $left]} {
      set nearest 0
      set best -1
      for {set leaf 0} {$leaf < [llength $left]} {incr leaf} {
        set distance [expr {abs([lindex $left $leaf 1] - $here_x) + abs([lindex $left $leaf 2] - $here_y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
      set members [scan_order [lindex $left $nearest 3] $column]
      lappend ordered {*}$members
      set here_x [lindex $members end 1]
      set here_y [lindex $members end 2]
      set left [lreplace $left $nearest $nearest]
    }
  }
  return $ordered
}

# STITCH
# The top's own flops form two chains on clk, from scan_in[8] and scan_in[9], cut at the flops'
# median height, and one on hclk from scan_in[10]. The tile row chains are wired in the netlist. The spare flops
# are stitched on their leaves like the others, but none ends a chain, whose scan output would then hold the tied
# data input in functional mode.
set compute [lsort -real -decreasing -index 2 $compute]
set half [expr {[llength $compute] / 2}]
set chains [list \
  8 [lrange $compute 0 [expr {$half - 1}]] \
  9 [lrange $compute $half end] \
  10 $fabric]
set record [open $::env(STAGE_DIR)/scan_chains.txt w]
foreach {bit flops} $chains {
  set chain [pair_stages [leaf_order $flops $::env(SCAN_LEAF_STEP) $::env(SCAN_COLUMN)] $second_stage $seconds]
  set chain [spares_inside $chain $seconds]
  scan_stitch $chain "scan_in\[$bit\]" "scan_out\[$bit\]" $::env(SCAN_INVERTER) $record
  puts "chains: chain $bit has [llength $chain] flops"
}
close $record

set unstitched 0
foreach flop [scan_flops] {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  error "chains: $unstitched scan flops are left out of the chains"
}
