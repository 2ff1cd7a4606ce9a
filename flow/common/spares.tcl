# SPARE CELLS
# Groups of spare cells on a regular grid over a box of the core, so that a later fix can be made in metal alone
# wherever it falls. Each group holds what a typical metal fix takes: two scan flops, a NAND2, a NOR2, two inverters,
# an AOI22, an OAI22, an AO22, which serves as the multiplexer that the kit lacks with one of the inverters, a buffer
# and a TIEHI, with a TIELO that holds every logic input of the group low. Outputs are left open. All are RVT (_R),
# like the flow's other flops, none is on the flow's dont-use list, and the scan flop is SDFHx1, as the scan swap gives.
#
# A group is 110 sites (5.94 um) of cells, 1.604 um2, laid out in two neighbouring rows of 53 and 57 sites. The grid's
# pitch follows from the cell budget, about 1% of each level's cell area, and is set by the level's SPARE_GRID.
#
# The logic cells, the TIELO and its net are dont_touch, so that repair neither uses nor removes them. The flops are
# left free, since the tree builder must connect their clock pins (a dont_touch sink stops it, ODB-0370). They are
# clocked from a free-running net, never a gated one, on which a flop would hold its power-up value until the gate
# first opened, and they take the scan enable, so that the stitching puts them on the chains like any other flop.
# Every cell is fixed (FIRM) at its grid point, so placement, repair and legalization work around the groups.

# The cells of a group, row by row, as {kind master}. The flops and the TIELO take the first row.
set spare_rows {
  {flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R}
  {nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
   aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
   tiehi TIEHIx1_ASAP7_75t_R}
}

# Whether INST is a spare cell, by its name.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Boxes {xl yl xh yh} in database units that a spare cell must not overlap: every placed instance, every placement
# blockage and every region, whose fence is for its own members.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The row segment that holds the point X Y (database units), or NULL.
proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# Lays the MASTERS out along ROW from about CENTRE (database units), on its sites and clear of OBSTACLES, and
# returns their lower left x positions, or an empty list if the row segment has no room.
proc spare_row_places {row masters centre obstacles} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set low [$box yMin]
  set high [$box yMax]
  set in_row {}
  foreach obstacle $obstacles {
    lassign $obstacle xl yl xh yh
    if {$yl < $high && $yh > $low} {
      lappend in_row [list $xl $xh]
    }
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set start [expr {$centre - $width / 2}]
  set x [expr {[$box xMin] + max(0, ($start - [$box xMin] + $site - 1) / $site) * $site}]
  set places {}
  foreach master $masters {
    set size [$master getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $in_row {
        lassign $span xl xh
        if {$xl < $x + $size && $xh > $x} {
          set x [expr {[$box xMin] + (($xh - [$box xMin] + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$x + $size > [$box xMax]} {
      return {}
    }
    lappend places $x
    incr x $size
  }
  return $places
}

# Places the spare groups on a grid of COLUMNS x ROWS points over BOX {lx ly ux uy} (microns), each at the middle of
# its cell of the grid, with the flops on CLOCK_NET and SE on ENABLE_NET. A point with no free row room, inside a
# macro, its halo, a blockage or a region, gets no group. The groups are written to RECORD, and their names returned.
proc spare_groups {box columns rows clock_net enable_net record} {
  global spare_rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box lx ly ux uy
  set pitch_x [expr {($ux - $lx) / double($columns)}]
  set pitch_y [expr {($uy - $ly) / double($rows)}]
  puts $record [format "grid %d x %d over %.3f %.3f %.3f %.3f um, pitch %.3f x %.3f um" $columns $rows $lx $ly $ux $uy \
    $pitch_x $pitch_y]

  set obstacles [spare_obstacles]
  set groups {}
  set area 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set group c${column}r${row}
      set x [expr {round(($lx + ($column + 0.5) * $pitch_x) * $dbu)}]
      set y [expr {round(($ly + ($row + 0.5) * $pitch_y) * $dbu)}]
      set first [spare_row_at $x $y]
      if {$first eq "NULL"} {
        puts $record [format "point %s at %.3f %.3f um: no row, no group" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
      }
      # The second row is the one above the point's row, or below it where the row above has no room.
      set height [[$first getSite] getHeight]
      set first_y [[$first getBBox] yMin]
      set layout {}
      foreach other [list [expr {$first_y + $height}] [expr {$first_y - $height}]] {
        set second [spare_row_at $x $other]
        if {$second eq "NULL"} {
          continue
        }
        set layout {}
        foreach segment [list $first $second] cells $spare_rows {
          set masters [lmap {kind name} $cells {$db findMaster $name}]
          set places [spare_row_places $segment $masters $x $obstacles]
          if {![llength $places]} {
            set layout {}
            break
          }
          lappend layout [list $segment $cells $places]
        }
        if {[llength $layout]} {
          break
        }
      }
      if {![llength $layout]} {
        puts $record [format "point %s at %.3f %.3f um: no room, no group" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
      }

      set low [odb::dbNet_create $block spare_${group}_low]
      set cells {}
      foreach placed $layout {
        lassign $placed segment kinds places
        foreach {kind name} $kinds place $places {
          set master [$db findMaster $name]
          set inst [odb::dbInst_create $block $master spare_${group}_$kind]
          $inst setOrient [$segment getOrient]
          $inst setLocation $place [[$segment getBBox] yMin]
          $inst setPlacementStatus FIRM
          set cell_box [$inst getBBox]
          lappend obstacles [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
          set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
          lappend cells $inst
        }
      }
      foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]]} {
          [$inst findITerm D] connect $low
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $enable_net
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        if {[string match TIELO* [[$inst getMaster] getName]]} {
          [$inst findITerm L] connect $low
        }
        $inst setDoNotTouch 1
      }
      $low setDoNotTouch 1
      lappend groups $group
      puts $record [format "group %s at %.3f %.3f um: %d cells, flops on %s" $group [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [llength $cells] [$clock_net getName]]
    }
  }
  puts $record [format "spares: %d groups, %d cells, %.3f um2" [llength $groups] \
    [expr {[llength $groups] * [llength [concat {*}$spare_rows]] / 2}] $area]
  global_connect
  return $groups
}

# Moves the spare flops at the end of a chain, given as ordered {instance x y} lists, in front of the last other flop,
# so that no chain ends on a flop whose data input is tied. GLUED names flops that must follow the flop before them.
proc spares_inside {flops {glued {}}} {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [is_spare [lindex $flops $last 0]]} {
    incr last -1
  }
  if {$last < 0 || $last == [llength $flops] - 1} {
    return $flops
  }
  set tail [lrange $flops [expr {$last + 1}] end]
  set head [lrange $flops 0 $last]
  set at $last
  while {$at > 0 && [[lindex $head $at 0] getName] in $glued} {
    incr at -1
  }
  return [concat [lrange $head 0 [expr {$at - 1}]] $tail [lrange $head $at end]]
}

# The clock port's net behind NET, through clock gates, buffers and inverters, or NULL.
proc spare_port_net {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# Gives the flops of each spare group the clock that most of its NEIGHBOURS nearest flops, gated or not, are on,
# the nearest flop's where they tie, and connects them to that clock port's own net, which no gate is behind. A
# group among the flops of another clock thus takes that clock and still runs free. A single nearest flop would
# decide at random where the clocks' flops mix. It runs before the tree is built, when the port's net is the
# free-running one. Each group is written to RECORD with its clock and its neighbours' clocks.
proc spare_clocks_nearest {neighbours record} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    set net [spare_port_net [[$inst findITerm CLK] getNet]]
    if {$net ne "NULL"} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }
  }
  if {![llength $flops]} {
    error "spares: no flop is clocked from a clock port"
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && [string match SDF* [[$inst getMaster] getName]]} {
      regexp {^spare_(.*)_flop\d+$} [$inst getName] -> group
      dict lappend groups $group $inst
    }
  }
  dict for {group members} $groups {
    set box [[lindex $members 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near [lsort -integer -index 0 [lmap flop $flops {
      list [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}] [lindex $flop 2]
    }]]
    set near [lrange $near 0 [expr {$neighbours - 1}]]
    set votes [dict create]
    foreach flop $near {
      dict incr votes [lindex $flop 1]
    }
    set net [lindex $near 0 1]
    dict for {candidate count} $votes {
      if {$count > [dict get $votes $net]} {
        set net $candidate
      }
    }
    foreach flop $members {
      set pin [$flop findITerm CLK]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
    }
    puts $record [format "group %s: clock %s, from its %d nearest flops: %s" $group [$net getName] [llength $near] \
      [join [lmap {candidate count} $votes {format "%d on %s" $count [$candidate getName]}] ", "]]
  }
  return [dict size $groups]
}
