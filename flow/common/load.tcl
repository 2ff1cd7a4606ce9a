# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
# With CORNERS set, each corner gets its own libraries from LIBS_<CORNER>, macros' views in every corner.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    if {[info exists ::env(CORNERS)]} {
      foreach corner $::env(CORNERS) {
        read_liberty -corner $corner $lib
      }
    } else {
      read_liberty $lib
    }
  }
}

# DESIGN
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC_FILE)

# SETTINGS
source $::env(PLATFORM_DIR)/setRC.tcl
# The clock is estimated on M5 rather than the platform's average, which overstates the tree's wire resistance.
set_wire_rc -clock -layer M5
# A netlist has no tracks yet, so the routing layers are set once a floorplan is read.
if {[info exists ::env(DB_IN)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set_dont_use $::env(DONT_USE)
