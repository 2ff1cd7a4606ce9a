# Track positions of LAYER across its preferred direction that lie between LOW and HIGH.
proc layer_tracks {layer low high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set found {}
  foreach position $positions {
    set micron [expr {double($position) / $dbu}]
    if {$micron >= $low && $micron <= $high} {
      lappend found $micron
    }
  }
  return $found
}

# The die as {lx ly ux uy} in microns.
proc die_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

# Places PORT on EDGE (west, east, north or south) at POSITION microns along that edge, on LAYER.
proc place_edge_pin {port edge layer position} {
  lassign [die_box] lx ly ux uy
  switch $edge {
    west { set location [list $lx $position] }
    east { set location [list $ux $position] }
    south { set location [list $position $ly] }
    north { set location [list $position $uy] }
    default { error "place_edge_pin: unknown edge $edge" }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Port names of a bus, lowest bit first, found by query; an empty result is an error.
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $name -> index]} {
      lappend bits [list $index $name]
    } else {
      lappend bits [list 0 $name]
    }
  }
  if {![llength $bits]} {
    error "bus_bits: no port matches $pattern"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
