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
# The input ports' setup paths carry the hold buffers that their margin asks for, four of 157 ps at SS on quad_data
# in run speed-03. A buffer's delay grows 1.7 times from FF to SS in SLVT and 1.95 times in RVT (the kit's BUFx2 and
# BUFx4), so hold repair takes SLVT buffers, for about 13% less setup at SS for the same hold at FF.
proc repair_hold {margin} {
  set others [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
  set_dont_use $others
  repair_timing -hold -hold_margin $margin -hold_missed_only
  unset_dont_use $others
}
