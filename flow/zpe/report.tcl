source flow/common/load.tcl
source flow/common/report.tcl
check_setup -verbose > $::env(STAGE_DIR)/check_setup.rpt
