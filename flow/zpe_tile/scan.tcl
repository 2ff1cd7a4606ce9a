source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped for scan flops"

# SPARE CELLS
# The groups stand on a grid over the whole core, ahead of placement, which works around them. Their flops are on
# the clock port's net, which no gate is behind, and on scan_en, so the stitching after the first placement puts
# them on the chains and the tree built after it reaches them like any other flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set record [open $::env(STAGE_DIR)/spares.txt w]
set groups [spare_groups [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]] {*}$::env(SPARE_GRID) \
  [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet] $record]
close $record
puts "scan: [llength $groups] groups of spare cells, as listed in spares.txt"
if {![llength $groups]} {
  error "scan: no group of spare cells found room"
}

write_db $::env(STAGE_DIR)/scan.odb
