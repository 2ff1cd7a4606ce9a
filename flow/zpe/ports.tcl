# The tile pin on the net of a port, and the layer of its shape.
proc tile_pin {port tile_master} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      set box [$iterm getBBox]
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      return [list $layer [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  error "no tile pin is on the net of $port"
}

# The tile that drives a port.
proc tile_of {port tile_master} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      return [$iterm getInst]
    }
  }
  error "no tile drives $port"
}

# RESULT PORTS
# Each result bit leaves the south edge straight below the tile pin that drives it. Bits 31:30 of each
# depth value are tied to zero at the top and have no tile pin, so they go below the tile that drives
# the rest of their value.
set tied_bits [dict create]
foreach port [bus_bits {res_depth[*]}] {
  regexp {\[([0-9]+)\]} $port -> bit
  if {$bit % 32 >= 30} {
    set tile [tile_of "res_depth\[[expr {$bit - $bit % 32}]\]" $tile_master]
    dict lappend tied_bits $tile $port
    continue
  }
  lassign [tile_pin $port $tile_master] layer x y
  place_edge_pin $port south $layer $x
}
dict for {tile ports} $tied_bits {
  set box [$tile getBBox]
  set_io_pin_constraint -region bottom:[microns [$box xMin]]-[microns [$box xMax]] -pin_names [get_ports $ports]
}
foreach port [bus_bits {res_mask[*]}] {
  lassign [tile_pin $port $tile_master] layer x y
  place_edge_pin $port south $layer $x
}

# SCAN OUTPUTS OF THE TILE ROWS
# They leave the east edge level with the pins of the east tiles.
foreach bit {0 1 2 3 4 5 6 7} {
  lassign [tile_pin "scan_out\[$bit\]" $tile_master] layer x y
  place_edge_pin "scan_out\[$bit\]" east $layer $y
}

# CLOCK
place_edge_pin clk north M5 [expr {$die_width - $margin_east / 2}]

# OTHER PORTS
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {ahb_* prim_* quad_* hclk rst_n hresetn scan_en scan_in*}]
set_io_pin_constraint -region bottom:0-$strip_width \
  -pin_names [get_ports {res_valid res_tag* res_attr* res_credit res_idle}]
set_io_pin_constraint -region right:* -pin_names [get_ports {scan_out*}]
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 1
