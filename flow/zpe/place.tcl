source flow/common/load.tcl

# The scan enable is left free while the layout is built, so that it gets a buffer tree and the
# shift paths are repaired. The reports hold it at 0 again, as functional mode requires.
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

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
