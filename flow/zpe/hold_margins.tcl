# HOLD MARGINS
# The SRAMs' clock pins, and the registers that capture the compute clock's input ports, get margins of their own
# on top of the hold uncertainty while the repairs run. Flat timing counts the port budgets from the mean arrival
# over every register of the block, tiles included, and reaches the request port's registers up to 9 ps shorter
# than the top's own timing does.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_MARGIN)}] $sram_clocks

# The strip's two compute chains enter at scan_in[8] and scan_in[9], where flat timing read +1.0 ps of hold in run
# power-05. The tile rows' scan inputs reach only tile pins, and scan_in[10] is on hclk.
set compute_inputs [get_ports {prim_valid prim_data[*] quad_valid quad_data[*] res_credit res_idle scan_in[8] scan_in[9]}]
set input_registers [get_cells -of_objects [get_fanout -from $compute_inputs -endpoints_only] -filter "ref_name =~ SDF*"]
set input_clocks [get_pins -of_objects $input_registers -filter "name == CLK"]
set_clock_uncertainty -hold [expr {8 + $::env(INPUT_HOLD_MARGIN)}] $input_clocks
puts "hold margins: [llength $sram_clocks] SRAM clock pins, [llength $input_clocks] input register clock pins"

# HOLD BUFFERS
# The input ports' setup paths carry the hold buffers that their margin asks for, four of 157 ps together at SS on
# quad_data[199] in run speed-03. The kit's BUFx2 and BUFx4 grow 1.7 times in delay from FF to SS in SLVT and 1.95
# times in RVT, so the same hold delay at FF puts about 13% less delay on the setup path in SLVT. Setup repair also
# repairs hold, in cells of any threshold, and swaps hold buffers between thresholds, so every hold buffer first takes
# its twin of HOLD_BUFFER_VT, and the hold repair then may use no other buffers.
proc repair_hold {margin} {
  set vt $::env(HOLD_BUFFER_VT)
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    if {[regexp "^(BUF.*_ASAP7_75t_)(\\w+)\$" [[$inst getMaster] getName] -> stem own] && $own ne $vt} {
      set twin [$db findMaster $stem$vt]
      if {$twin eq "NULL"} {
        error "repair_hold: no $vt twin of [[$inst getMaster] getName]"
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "repair_hold: $swapped hold buffers moved to $vt"

  set others [get_lib_cells -quiet [lmap other {L R SL} {if {$other eq $vt} continue; string cat BUF*_ASAP7_75t_ $other}]]
  set_dont_use $others
  repair_timing -hold -hold_margin $margin -hold_missed_only
  unset_dont_use $others
}
