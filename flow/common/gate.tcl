# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_IN)

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# Every message of the constraint reader is kept, and one that names an object it could not find fails the gate.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|no objects} $line]} {
    lappend faults "constraint: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose > $reports/check_setup.rpt
set report [open $reports/check_setup.rpt]
set text [string trim [read $report]]
close $report
if {$text ne ""} {
  lappend faults "timing setup: [lindex [split $text "\n"] 0] (see check_setup.rpt)"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend faults "macro: $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend faults "macro: [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# SUPPLIES
# The cells are not legalized yet, so the grid is checked as at the floorplan, and every supply pin must be on a net.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

# VERDICT
set record [open $reports/gate.txt w]
foreach fault $faults {
  puts $record $fault
}
close $record
puts "gate: [llength $macros] macros, $floating unconnected supply pins, [llength $faults] faults"
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "gate: $fault"
  }
  error "gate: [llength $faults] faults, listed in $reports/gate.txt"
}
