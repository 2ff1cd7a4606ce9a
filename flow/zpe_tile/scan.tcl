source flow/common/load.tcl
source flow/common/scan.tcl

set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped for scan flops"

write_db $::env(STAGE_DIR)/scan.odb
