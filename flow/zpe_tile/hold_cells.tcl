# HOLD CELLS
# The repair names its hold buffers hold*, and their share of the cell area must stay under HOLD_AREA_LIMIT.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set metrics [open $::env(STAGE_DIR)/metrics.txt a]
puts $metrics "hold_cells $hold_cells"
puts $metrics [format "hold_area_pct %.2f" $hold_share]
close $metrics
puts [format "hold cells: %d, %.2f%% of the cell area" $hold_cells $hold_share]
if {$hold_share >= $::env(HOLD_AREA_LIMIT)} {
  error [format "hold cells take %.2f%% of the cell area, the limit is %s%%" $hold_share $::env(HOLD_AREA_LIMIT)]
}
