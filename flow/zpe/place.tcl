source flow/common/load.tcl

# The scan enable is left free while the layout is built, so that it gets a buffer tree and the
# shift paths are repaired. The reports hold it at 0 again, as functional mode requires.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CLOCKS
# Each group of spare cells takes the clock that most of its SPARE_NEIGHBOURS nearest flops are on, gated or not, on
# that clock port's own net, which is free-running: the groups among the register slave's flops get hclk, the others
# clk. The tree builder then reaches them like the other free flops.
source flow/common/spares.tcl
set record [open $::env(STAGE_DIR)/spare_clocks.txt w]
spare_clocks_nearest $::env(SPARE_NEIGHBOURS) $record
close $record

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source flow/zpe/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER)
detailed_placement
improve_placement
check_placement -report_file_name $::env(STAGE_DIR)/placement_faults.rpt

# SUPPLIES
# Inverters and buffers added in this stage join the supply nets.
global_connect

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
