source flow/common/load.tcl
source flow/common/pins.tcl

# CORE AND DIE
# Utilization counts the routed cells and taps, so the synthesized area is scaled by the growth that an earlier
# routed tile showed over its own synthesized netlist.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set layout_area [expr {$cell_area * $::env(LAYOUT_GROWTH)}]
set core_target [expr {$layout_area * 100.0 / $::env(CORE_UTILIZATION)}]
set width [expr {sqrt($core_target / $::env(CORE_ASPECT))}]
set sites [expr {int(ceil($width / $site_width))}]
set rows [expr {int(ceil($width * $::env(CORE_ASPECT) / $row_height))}]
# A given outline in sites and rows wins over the derived one, so that the top's array keeps its pitch.
if {[info exists ::env(CORE_SITES)] && [info exists ::env(CORE_ROWS)]} {
  set sites $::env(CORE_SITES)
  set rows $::env(CORE_ROWS)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set record [open $::env(STAGE_DIR)/floorplan.txt w]
puts $record [format "cell_area_um2 %.3f" $cell_area]
puts $record "layout_growth $::env(LAYOUT_GROWTH)"
puts $record [format "layout_area_um2 %.3f" $layout_area]
puts $record "utilization_pct $::env(CORE_UTILIZATION)"
puts $record "aspect $::env(CORE_ASPECT)"
puts $record [format "core_um %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $record [format "die_um 0 0 %.3f %.3f" $die_width $die_height]
puts $record "routing_layers $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"
puts $record "supply_pin_layer $::env(SUPPLY_PIN_LAYER)"
close $record
puts [format "floorplan: cells %.1f um2, %.1f um2 laid out, at %s%% over a core of %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $layout_area $::env(CORE_UTILIZATION) $core_width $core_height $die_width $die_height]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# PINS
# Chain and scan pins share one list of slots on the west and east edges, so each output sits level with its
# input. Each scan pin sits in the middle of its chain's band, scan_en in the middle of the edge.
set west [bus_bits {chain_in[*]}]
set east [bus_bits {chain_out[*]}]
set chain_width [llength $west]
set scan_in [bus_bits {scan_in[*]}]
set scan_out [bus_bits {scan_out[*]}]
set chains [llength $scan_in]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set slot [expr {int(($chain + 0.5) * $chain_width / $chains)}]
  set west [linsert $west $slot [lindex $scan_in $chain]]
  set east [linsert $east $slot [lindex $scan_out $chain]]
}
set middle [expr {[llength $west] / 2}]
set west [linsert $west $middle scan_en]
set east [linsert $east $middle scan_en_out]

lassign [die_box] die_lx die_ly die_ux die_uy
set clear $::env(PIN_CORNER_CLEARANCE)
set tracks [layer_tracks $::env(PIN_LAYER_SIDES) [expr {$die_ly + $clear}] [expr {$die_uy - $clear}]]
set step [expr {[llength $tracks] / [llength $west]}]
set first [expr {([llength $tracks] - $step * ([llength $west] - 1)) / 2}]
foreach input $west output $east {
  set y [lindex $tracks $first]
  place_edge_pin $input west $::env(PIN_LAYER_SIDES) $y
  place_edge_pin $output east $::env(PIN_LAYER_SIDES) $y
  incr first $step
}

# The clock enters at mid-height on the upper side layer, between two supply straps of that layer.
set strap_pitch $::env(PDN_STRAP_PITCH)
set strap_offset [expr {$margin + $::env(PDN_UPPER_OFFSET)}]
set strap [expr {round(($die_height / 2 - $strap_offset) / $strap_pitch)}]
set clock_y [expr {$strap_offset + ($strap + 0.5) * $strap_pitch}]
set clock_tracks [layer_tracks $::env(PIN_LAYER_CLOCK) [expr {$clock_y - 0.2}] [expr {$clock_y + 0.2}]]
place_edge_pin clk west $::env(PIN_LAYER_CLOCK) [lindex $clock_tracks [expr {[llength $clock_tracks] / 2}]]

# North and south share slots too: up_* and own_* take the even ones at matching x, pass_* the odd ones on the
# south edge, and tile_column odd ones in the middle of the north edge.
set up [concat [bus_bits {up_depth[*]}] [bus_bits {up_mask[*]}]]
set own [concat [bus_bits {own_depth[*]}] [bus_bits {own_mask[*]}]]
set pass [concat [bus_bits {pass_depth[*]}] [bus_bits {pass_mask[*]}]]
set column [bus_bits {tile_column[*]}]
set slots [expr {2 * [llength $own]}]
set tracks [layer_tracks $::env(PIN_LAYER_TOP) [expr {$die_lx + $clear}] [expr {$die_ux - $clear}]]
set step [expr {[llength $tracks] / $slots}]
set first [expr {([llength $tracks] - $step * ($slots - 1)) / 2}]
set index 0
foreach north $up south $own passed $pass {
  set even [lindex $tracks [expr {$first + 2 * $index * $step}]]
  set odd [lindex $tracks [expr {$first + (2 * $index + 1) * $step}]]
  place_edge_pin $north north $::env(PIN_LAYER_TOP) $even
  place_edge_pin $south south $::env(PIN_LAYER_TOP) $even
  place_edge_pin $passed south $::env(PIN_LAYER_TOP) $odd
  incr index
}
set index [expr {[llength $own] / 2 - [llength $column] / 2}]
foreach strap_pin $column {
  place_edge_pin $strap_pin north $::env(PIN_LAYER_TOP) [lindex $tracks [expr {$first + (2 * $index + 1) * $step}]]
  incr index
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

write_db $::env(STAGE_DIR)/floorplan.odb
