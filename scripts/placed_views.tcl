read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# VIEWS
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
