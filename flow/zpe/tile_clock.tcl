# The tile's own clock tree, from its slow view, as {slews insertions} against the slew at its clock
# pin. A view written before the tile's tree was built has none, and ESTIMATE stands in for it.
proc tile_clock_table {file estimate} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "tile clock: $file has no max_clock_tree_path on the clock pin"
  }
  set insertions [split $values ,]
  if {[tcl::mathfunc::max {*}$insertions] <= 0} {
    return [list {0} [list $estimate]]
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> slews]} {
    error "tile clock: $file has no index for $template"
  }
  return [list [split $slews ,] $insertions]
}

# The insertion at SLEW, interpolated in the table and held at its ends.
proc tile_insertion {table slew} {
  lassign $table slews insertions
  if {[llength $slews] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $insertions 0]
  }
  for {set index 1} {$index < [llength $slews]} {incr index} {
    set low [lindex $slews [expr {$index - 1}]]
    set high [lindex $slews $index]
    if {$slew <= $high} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set first [lindex $insertions [expr {$index - 1}]]
      return [expr {$first + $share * ([lindex $insertions $index] - $first)}]
    }
  }
  return [lindex $insertions end]
}
