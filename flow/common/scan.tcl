# Swaps every flop for its scan twin, with SE on the net of ENABLE_PORT and SI left open for stitching. ASAP7's scan
# flops have only QN, like the DFFHQN flops that synthesis maps to, so the swap keeps every functional connection.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
      if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
        error "scan_swap: [$inst getName] is a $name, which has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
      error "scan_swap: no scan twin SDF${edge}x${size}_ASAP7_75t_${vt} for [$inst getName]"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set instance_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  return $swapped
}

# The scan flops of the block, as {instance x y} with the centre in microns.
proc scan_flops {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend found [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return $found
}

# Orders flops west to east in columns of COLUMN microns, up one column and down the next.
proc scan_order {flops column} {
  set ordered {}
  set by_x [lsort -real -index 1 $flops]
  set start 0
  set upward 1
  while {$start < [llength $by_x]} {
    set limit [expr {[lindex $by_x $start 1] + $column}]
    set end $start
    while {$end < [llength $by_x] && [lindex $by_x $end 1] < $limit} {
      incr end
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -real $order -index 2 [lrange $by_x $start [expr {$end - 1}]]]
    set upward [expr {!$upward}]
    set start $end
  }
  return $ordered
}

# Removes the drivers that NET leaves without a load, and theirs in turn.
proc sweep_unloaded {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loaded} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
          $iterm disconnect
          lappend pending $input
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Stitches FLOPS (ordered {instance x y} lists) from port IN_PORT to port OUT_PORT, and appends the chain to the
# open file RECORD. Each hop from QN to SI inverts, so flop k holds the scan input of k shifts ago inverted when k is
# odd, as the record notes. A chain of odd length gets an inverter before its scan output, so that every chain
# passes its data through uninverted.
proc scan_stitch {flops in_port out_port inverter record} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $in_port] getNet]
  set out_bterm [$block findBTerm $out_port]

  set net $in_net
  set index 0
  puts $record "chain $in_port $out_port [llength $flops]"
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $net
    }
    puts $record "$index [expr {$index % 2 ? "inverted" : "true"}] [$inst getName]"
    incr index
  }

  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  sweep_unloaded $old_net
  if {[llength $flops] % 2} {
    # The names leave out the port's brackets, which parasitics files would take for a bus index.
    set base [string map {"\[" "" "\]" ""} $out_port]
    set last [lindex $flops end 0]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] "${base}_scan_inverter"]
    $cell setLocation {*}[$last getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${base}_scan"]
    [$cell findITerm Y] connect $net
    puts $record "out inverted"
  }
  $out_bterm connect $net
}
