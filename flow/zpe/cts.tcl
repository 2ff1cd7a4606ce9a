source flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer of CELL named NAME at X Y, driven from net INPUT, driving a new net NAME_out. A net must not share
# its instance's name, which the written netlist would declare twice.
proc clock_buffer {cell name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Late arrival of the rising clock edge at a pin, in ps, derates included.
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# TILE CLOCK INSERTION
source flow/zpe/tile_clock.tcl
set tile_clock [tile_clock_table $::env(TILE_LIB_SS) $::env(TILE_CLOCK_ESTIMATE)]
puts "cts: tile clock insertion [join [lindex $tile_clock 1] {, }] ps at slews of [join [lindex $tile_clock 0] {, }] ps"

# TILES AND CHANNELS
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row column]} {
    dict set tiles $row,$column $inst
  }
}
set columns [expr {[dict size $tiles] / 2}]
set north [[dict get $tiles 0,0] getBBox]
set south [[dict get $tiles 1,0] getBBox]
set second [[dict get $tiles 0,1] getBBox]
set channel [microns [expr {[$second xMin] - [$north xMax]}]]
set channel_y [microns [expr {([$south yMax] + [$north yMin]) / 2}]]
set east_tile [[dict get $tiles 0,[expr {$columns - 1}]] getBBox]
set die [$block getDieArea]
set cell $::env(CLOCK_BUFFER)
set cell_width [microns [[[ord::get_db] findMaster $cell] getWidth]]
set row_height [microns [[[ord::get_db] findMaster $cell] getHeight]]
set endcap_width [microns [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth]]

# SRAM CLOCK GATES
# Each SRAM is clocked through a gate of its own, which the tree builder would take for the root of a macro tree,
# clocked well before the flops. The gates stand beside their SRAMs' clock pins, hang on a root of their own and
# get no tree. Each gets a buffer at the pin once the register tree is built.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "cts: [$inst getName] is not clocked through a clock gate"
    }
    lassign [centre [$pin getBBox]] x y
    $gate setLocation [dbu $x] [dbu $y]
    lappend srams $inst
    lappend sram_gates $gate
  }
}

# TRUNK
# The trunk runs from the clock pin at the northeast corner down the east margin to the channel
# between the tile rows, then west along it with a buffer at the mouth of every vertical channel.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y

# The east margin's rows hold one clock buffer between their endcaps.
set margin_x [expr {[microns [$die xMax]] - $endcap_width - $cell_width}]
set trunk_points [list [list $margin_x [expr {$port_y - 3.0}]]]
set drop [expr {$port_y - 3.0 - $channel_y}]
set steps [expr {int(ceil($drop / $::env(CLOCK_BUFFER_SPACING)))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend trunk_points [list $margin_x [expr {$port_y - 3.0 - $drop * $step / $steps}]]
}
set net $clock_net
set index 0
foreach point $trunk_points {
  set net [clock_buffer $cell clk_trunk_$index {*}$point $net]
  incr index
}

# TAPS
# One tap a column drives the clock pins of both its tiles, which lie at the same distance north
# and south of the channel. The trunk's buffer and the tap stand in rows of their own, one above
# the other, at the mouth of the column's vertical channel.
set taps [dict create]
for {set column [expr {$columns - 1}]} {$column >= 0} {incr column -1} {
  set tile_x [microns [[[dict get $tiles 0,$column] getBBox] xMin]]
  set x [expr {$tile_x - $channel / 2 - $cell_width / 2}]
  set net [clock_buffer $cell clk_trunk_$index $x [expr {$channel_y - $row_height}] $net]
  incr index
  set tap_net [clock_buffer $cell clk_tap_$column $x $channel_y $net]
  dict set taps $column [$block findInst clk_tap_$column]
  foreach row {0 1} {
    set pin [[dict get $tiles $row,$column] findITerm clk]
    $pin disconnect
    $pin connect $tap_net
  }
}

# CONTROL STRIP BRANCH
# The strip's root between the SRAM columns drives the clock gates and one buffer for the free
# flops, so that each group of flops has a root of its own that can be delayed.
set sram_boxes [lmap inst $srams {$inst getBBox}]
set strip_x [microns [expr {([lindex [lsort -integer [lmap box $sram_boxes {$box xMax}]] 0] + [lindex [lsort -integer [lmap box $sram_boxes {$box xMin}]] end]) / 2}]]
set strip_net [clock_buffer $cell clk_strip_root $strip_x $channel_y $net]
set free_net [clock_buffer $cell clk_strip_free $strip_x [expr {$channel_y + 3.0}] $strip_net]
set sram_net [clock_buffer $cell clk_sram_root $strip_x [expr {$channel_y + 6.0}] $strip_net]
set gate_index 0
foreach pin $sinks {
  if {[$pin getNet] ne $clock_net || [[[$pin getInst] getMaster] isBlock]} {
    continue
  }
  $pin disconnect
  set inst [$pin getInst]
  if {$inst in $sram_gates} {
    $pin connect $sram_net
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    $pin connect $strip_net
    # The gates stand beside the root, so that each gated tree starts where the free one does.
    set x [expr {$strip_x - 4.0 + ($gate_index % 3) * 4.0}]
    set y [expr {$channel_y - 3.0 - ($gate_index / 3) * 1.08}]
    $inst setLocation [dbu $x] [dbu $y]
    incr gate_index
  } else {
    $pin connect $free_net
  }
}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {![string match clk_trunk_* [$inst getName]]} {
    error "cts: [$inst getName]/[[$pin getMTerm] getName] is left on the clock port's net"
  }
}

# FABRIC BRANCH
# hclk is built like the strip's branch, from a root at the middle of its flops that drives its clock gates and one
# buffer for its free flops. Without it the gated commit buffer was clocked 50 ps after the register slave at FF.
set hclk_port_net [[$block findBTerm hclk] getNet]
set fabric_sinks [$hclk_port_net getITerms]
set fabric_flops [lmap pin $fabric_sinks {
  if {![string match SDF* [[[$pin getInst] getMaster] getName]]} continue
  centre [[$pin getInst] getBBox]
}]
set fabric_x [expr {[tcl::mathop::+ {*}[lmap point $fabric_flops {lindex $point 0}]] / [llength $fabric_flops]}]
set fabric_y [expr {[tcl::mathop::+ {*}[lmap point $fabric_flops {lindex $point 1}]] / [llength $fabric_flops]}]
set fabric_net [clock_buffer $cell clk_fabric_root $fabric_x $fabric_y $hclk_port_net]
set fabric_free_net [clock_buffer $cell clk_fabric_free $fabric_x [expr {$fabric_y + 3.0}] $fabric_net]
set gate_index 0
foreach pin $fabric_sinks {
  $pin disconnect
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $pin connect $fabric_net
    set x [expr {$fabric_x - 4.0 + ($gate_index % 3) * 4.0}]
    set y [expr {$fabric_y - 3.0 - ($gate_index / 3) * 1.08}]
    $inst setLocation [dbu $x] [dbu $y]
    incr gate_index
  } else {
    $pin connect $fabric_free_net
  }
}

# STRIP TREES
# Trees are built below the free flops' roots of both clocks and below each clock gate, so the trunk stays as placed.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lappend gates $inst
  }
}
set gated [lmap inst $gates {[[$inst findITerm GCLK] getNet] getName}]

# Each gate drives the root of a tree of up to 460 flops, so it takes a strong gate, and one of the
# clock buffers' threshold voltage, so that all branches scale alike between corners.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE)]
foreach inst [concat $gates $sram_gates] {
  $inst swapMaster $gate_master
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets [concat [$free_net getName] $gated [$fabric_free_net getName]] -max_skew $::env(CLOCK_MAX_SKEW) \
  -buf_list $::env(CLOCK_TREE_BUFFERS)

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, behind its gate, and is balanced with the flops below.
# The four gates hang on a root of their own beside the strip's root, so that their long wires stay off the free
# flops' root net.
foreach inst $srams gate $sram_gates {
  set pin [$inst findITerm clk]
  set gated_net [$pin getNet]
  $pin disconnect
  lassign [centre [$pin getBBox]] x y
  set net [clock_buffer $::env(CLOCK_DELAY_BUFFER) clk_sram_[lsearch $srams $inst] $x $y $gated_net]
  $pin connect $net
}
detailed_placement

# BALANCE
# Each column's tap meets the trunk one junction later than the column east of it, and each gate's
# tree has a depth of its own. Delay buffers ahead of each group's root bring every group's mean
# arrival to that of the latest, within half a buffer. A tile's flops are clocked the tile's own
# insertion after its clock pin, derated like the rest of the path.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The net at the root of the tree that drives NET, through buffers and inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [string match clk_* [$driver getName]] || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Groups as {root_pin {clock pins} tile clock}, where tile is 1 for a group of tile clock pins. Each clock's groups
# are balanced to its own latest.
set groups {}
for {set column 0} {$column < $columns} {incr column} {
  set tap [dict get $taps $column]
  lappend groups [list [$tap getName]/A [list [[dict get $tiles 0,$column] getName]/clk [[dict get $tiles 1,$column] getName]/clk] 1 clk]
}
set flop_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flop_pins [[clock_source [[$inst findITerm CLK] getNet]] getName] "[$inst getName]/CLK"
  }
}
lappend groups [list clk_strip_free/A [dict get $flop_pins [$free_net getName]] 0 clk]
lappend groups [list clk_fabric_free/A [dict get $flop_pins [$fabric_free_net getName]] 0 hclk]
foreach inst $gates net $gated {
  if {![dict exists $flop_pins $net]} {
    continue
  }
  set root_net [[[$inst findITerm CLK] getNet] getName]
  if {$root_net eq [$strip_net getName]} {
    lappend groups [list [$inst getName]/CLK [dict get $flop_pins $net] 0 clk]
  } elseif {$root_net eq [$fabric_net getName]} {
    lappend groups [list [$inst getName]/CLK [dict get $flop_pins $net] 0 hclk]
  }
}
foreach inst $srams gate $sram_gates {
  lappend groups [list [$gate getName]/CLK [list [$inst getName]/clk] 0 clk]
}

proc group_arrival {group} {
  lassign $group root pins tile clock
  if {!$tile} {
    return [mean [lmap pin $pins {late_arrival $pin}]]
  }
  set arrivals {}
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max_rise]
    lappend arrivals [expr {[late_arrival $pin] + 1.05 * [tile_insertion $::tile_clock $slew]}]
  }
  return [mean $arrivals]
}

# CLOCK_ADVANCE_GROUPS names the root pins (glob patterns) of groups that are clocked CLOCK_ADVANCE ps
# ahead of the others, the input port registers' gates, so that their hold comes from the tree in place
# of buffers. The plan's clock section bounds the advance by sign-off's clocks check.
proc group_advance {group} {
  foreach pattern [split [string trim $::env(CLOCK_ADVANCE_GROUPS)]] {
    if {$pattern ne "" && [string match $pattern [lindex $group 0]]} {
      return $::env(CLOCK_ADVANCE)
    }
  }
  return 0.0
}
set advanced 0
foreach pattern [split [string trim $::env(CLOCK_ADVANCE_GROUPS)]] {
  if {$pattern eq ""} continue
  set matched [llength [lsearch -all -inline -glob [lmap group $groups {lindex $group 0}] $pattern]]
  if {$matched == 0} {
    error "cts: CLOCK_ADVANCE_GROUPS pattern $pattern matches no group"
  }
  incr advanced $matched
}
puts "cts: $advanced groups are clocked $::env(CLOCK_ADVANCE) ps ahead"

# Arrivals are read from global routes, which come nearer the routed clock than placement does.
global_route -allow_congestion
estimate_parasitics -global_routing
set arrivals [lmap group $groups {group_arrival $group}]
set targets [dict create]
foreach group $groups arrival $arrivals {
  set clock [lindex $group 3]
  set arrival [expr {$arrival + [group_advance $group]}]
  if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
    dict set targets $clock $arrival
  }
}
puts "cts: group arrivals [join [lmap group $groups arrival $arrivals {format %s:%.1f [lindex $group 0] $arrival}]]"
set pads 0
set pad_delay 0
set settled {}
for {set round 0} {$round < 400} {incr round} {
  set arrivals [lmap group $groups {group_arrival $group}]
  set worst -1
  set worst_gap 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index in $settled} {
      continue
    }
    set gap [expr {[dict get $targets [lindex $groups $index 3]] - [group_advance [lindex $groups $index]] - [lindex $arrivals $index]}]
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst $index
    }
  }
  if {$worst < 0 || $worst_gap < max($pad_delay / 2, 5.0)} {
    break
  }
  set root [lindex $groups $worst 0]
  set before [lindex $arrivals $worst]
  set inst [$block findInst [file dirname $root]]
  lassign [centre [$inst getBBox]] x y
  global_route -start_incremental
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [get_pins $root] -location [list $x $y] \
    -buffer_name clk_pad_$pads -net_name clk_pad_${pads}_out
  global_route -end_incremental
  incr pads
  estimate_parasitics -global_routing
  lset arrivals $worst [group_arrival [lindex $groups $worst]]
  set step [expr {[lindex $arrivals $worst] - $before}]
  if {$step < 1.0} {
    puts "cts: a delay buffer ahead of $root made its group no later, so the group is left as it is"
    lappend settled $worst
    continue
  }
  if {$step >= 5.0 && ($pad_delay == 0 || $step < $pad_delay)} {
    set pad_delay $step
  }
}
set arrivals [lmap group $groups {group_arrival $group}]
puts "cts: group arrivals [join [lmap group $groups arrival $arrivals {format %s:%.1f [lindex $group 0] $arrival}]]"
puts "cts: $pads delay buffers of [format %.1f $pad_delay] ps balance [llength $groups] groups to [join [lmap {clock target} $targets {format {%s %.1f ps} $clock $target}] {, }]"

# SCAN CHAINS
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/zpe/chains.tcl

# The trunk, taps, SRAM buffers and delay buffers are kept as built.
set_dont_touch [lmap inst [$block getInsts] {
  if {![regexp {^clk_(trunk|tap|pad|strip|sram|fabric)} [$inst getName]]} continue
  $inst getName
}]
global_connect
detailed_placement
check_placement -report_file_name $reports/placement_faults.rpt

write_db $reports/cts.odb
write_def $reports/cts.def
