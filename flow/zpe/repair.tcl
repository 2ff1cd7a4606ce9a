source flow/common/load.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# CONSTRAINTS BEHIND THE TREE
# The port budgets follow the built tree once the constraints are read again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

source flow/zpe/hold_margins.tcl

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
source flow/zpe/port_buffers.tcl
buffer_bare_ports $::env(PORT_BUFFER)
detailed_placement
improve_placement
global_connect
check_placement -report_file_name $reports/placement_faults.rpt

write_db $reports/repair.odb
write_def $reports/repair.def
