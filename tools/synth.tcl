set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(LEF_FILES)
set_dont_use $::env(DONT_USE)

# DESIGN RULES
# Registers keep their names and polarity, so the rtl check and equivalence pair them with the RTL. Without keep,
# constant or equal registers would be dropped or joined.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set library {}
foreach dir $::env(RTL_DIRS) {
  lappend library -library_dir $dir
}
read_rtl -top $top {*}$library {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
# The inner stages guide eqcheck. Unlike hints, they leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
