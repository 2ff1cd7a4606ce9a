# Every input port but the clocks drives one buffer alone, and every output port is driven by a
# buffer, a tile or a tie cell. Setup repair can take the buffer that buffer_ports put in or move loads ahead
# of it, so each stage that repairs puts a buffer back where one is missing.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
      }
      if {![llength $iterms]} {
        continue
      }
    } else {
      set bare 1
      foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [$master getName]] || [$master isBlock]} {
          set bare 0
        }
      }
      if {!$bare || ![llength $iterms]} {
        continue
      }
    }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer_net
    incr added
  }
  puts "ports: $added ports got their buffer back"
  return $added
}
