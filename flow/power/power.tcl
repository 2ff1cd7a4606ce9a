# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
read_db $::env(DB_IN)
read_sdc $::env(SDC_FILE)
# The workload's period sets the compute clock, so one layout gives the power of either speed grade.
set period [expr {$::env(CLOCK_PERIOD_NS) * 1000.0}]
if {abs([get_property [get_clocks clk] period] - $period) > 0.05} {
  create_clock -name clk -period $period [get_ports clk]
}
# Once the tree is built, its cells and the registers see the tree's own slews, not those of an ideal clock.
if {$::env(CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
set reports $::env(REPORT_DIR)

# PARASITICS
# A routed stage is read with its own extracted parasitics, an earlier one with the flow's placement estimate.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ACTIVITY
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation > $reports/annotation.rpt

# POWER
report_power -digits 6 > $reports/groups.rpt
report_power -instances [get_cells *] -format json -digits 8 > $reports/instances.json

# NETS
# Each net's activity is that of its driver, a cell output or an input port.
set nets [open $reports/nets.tsv w]
puts $nets "net\tdriver\tcapacitance_ff\tdensity_per_s\tduty"
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$drivers eq ""} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {$drivers eq ""} {
    continue
  }
  set driver [lindex $drivers 0]
  lassign [get_property $driver activity] density duty
  puts $nets [join [list [get_full_name $net] [get_full_name $driver] [get_property $net capacitance] $density $duty] \t]
}
close $nets

set summary [open $reports/session.txt w]
puts $summary "database $::env(DB_IN)"
puts $summary "parasitics $parasitics"
puts $summary "activity $::env(SAIF) scope $::env(SAIF_SCOPE)"
close $summary
