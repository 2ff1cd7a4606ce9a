# SPARE CELLS
# Groups of spare cells beside the register slave, the bias unit and the request logic, so that a later change of
# the top can be made in metal alone. Every logic input is tied low and the outputs are left open. The flops are
# clocked and on a scan chain, so that one can be used without a new clock wire.
# AO22 serves as a multiplexer with one inverter.
# Each group names its unit and the free-running leaves that clock its flops. A flop on a gated leaf would hold
# whatever it powered up with until its gate first opens.
set spare_groups {
  ahb u_ahb. *_clk_fabric_free_out
  bias u_prim.u_bias. *_clk_strip_free_out
  request u_request. *_clk_strip_free_out
}
set spare_kinds {
  flop SDFHx1_ASAP7_75t_R 2
  nand NAND2x1_ASAP7_75t_R 2
  nor NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  mux AO22x1_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 2
  tiehi TIEHIx1_ASAP7_75t_R 1
}

set spares {}
foreach {group prefix leaves} $spare_groups {
  set xs {}
  set ys {}
  set free_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $released_names [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match $leaves [$clock getName]]} {
      lappend free_flops $inst
    }
    if {[string match "$prefix*" [$inst getName]]} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spares: no register matches $prefix"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tielo]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  lappend spares $tie
  foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spares $inst
    }
  }
  foreach inst $spares {
    if {[$inst getPlacementStatus] eq "NONE"} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
    }
  }

  # The flops take the clock leaf and scan enable of the free-running flop nearest to the group, and both follow
  # that flop in its chain, so that the chain keeps its polarity at scan_out. Their data input stays tied low.
  if {![llength $free_flops]} {
    error "spares: no flop is clocked from a leaf $leaves"
  }
  set peer {}
  set best {}
  foreach inst $free_flops {
    lassign [center $inst] fx fy
    set gap [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set peer $inst
    }
  }
  foreach index {0 1} {
    set flop [$block findInst spare_${group}_flop_$index]
    foreach pin {CLK SE SI} {
      [$flop findITerm $pin] disconnect
    }
    join_chain $flop $peer
  }
  puts $record [format "spares %s: %d cells at %.1f %.1f um" $group [llength [lsearch -all -glob [lmap inst $spares {$inst getName}] spare_${group}_*]] [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
