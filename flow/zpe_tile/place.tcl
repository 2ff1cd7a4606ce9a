source flow/common/load.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports

# buffer_ports leaves out inputs under case analysis, so scan_en gets its port buffer here, beside its pin. The
# repair then builds the enable's tree behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [[$block findBTerm scan_en] getBBox]
set location [list [expr {double([$pin xMax]) / $dbu + 1.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
insert_buffer -net scan_en -buffer_cell $::env(SCAN_ENABLE_BUFFER) -buffer_name scan_en_port \
  -net_name scan_en_port -location $location
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
improve_placement
check_placement -report_file_name $::env(STAGE_DIR)/placement_faults.rpt

# SUPPLIES
# Inverters and buffers added in this stage join the supply nets.
global_connect

source flow/common/report.tcl

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
