source flow/common/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_DIR)/gpl.odb
write_def $::env(STAGE_DIR)/gpl.def
