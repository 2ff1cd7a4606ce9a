source flow/common/load.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

# CHAINS
# The flops are cut into equal bands from south to north, one for each chain in the order of the scan ports, and
# each band is stitched from its west scan input to its east scan output. Spare flops are stitched where they stand,
# but none ends a chain, whose scan output would then hold the tied data input in functional mode.
set scan_in [bus_bits {scan_in[*]}]
set scan_out [bus_bits {scan_out[*]}]
set chains [llength $scan_in]
if {$chains != $::env(SCAN_CHAINS) || [llength $scan_out] != $chains} {
  error "stitch: expected $::env(SCAN_CHAINS) scan inputs and outputs, found $chains and [llength $scan_out]"
}

set flops [lsort -real -index 2 [scan_flops]]
set total [llength $flops]
set record [open $::env(STAGE_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [spares_inside [scan_order [lrange $flops $first $last] $::env(SCAN_COLUMN)]]
  scan_stitch $band [lindex $scan_in $chain] [lindex $scan_out $chain] $::env(SCAN_INVERTER) $record
  puts "stitch: chain $chain has [llength $band] flops"
}
close $record

# Every scan input of a flop must be stitched.
set open 0
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  error "stitch: $open scan flops are left out of the chains"
}

# SUPPLIES
# Inverters and buffers added in this stage join the supply nets.
global_connect

write_db $::env(STAGE_DIR)/stitch.odb
# The taps are left out of the netlist, which the equivalence check reads, because they have no function.
write_verilog -remove_cells $::env(TAP_CELL) $::env(STAGE_DIR)/stitch.v
write_def $::env(STAGE_DIR)/stitch.def
