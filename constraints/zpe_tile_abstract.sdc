set_cmd_units -time ps -capacitance fF

# CLOCK
set clk_period 800.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds every scan flop and clock gate out of test.
set_case_analysis 0 [get_ports scan_en]

# LOADS
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Facing ports of two tiles share the 1.25 GHz period, 396 + 404 ps along the chain and 272 + 528 ps down a column.
# The 1.1 GHz grade keeps these budgets, which leaves 109 ps of its period to neither tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain from the west neighbour, and the column strap
set_input_delay {*}$outside -max 396 [get_ports {chain_in[*] tile_column[*]}]
set_input_delay {*}$outside -min 0 [get_ports {chain_in[*] tile_column[*]}]

# Chain to the east neighbour
set_output_delay {*}$outside -max 404 [get_ports {chain_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {chain_out[*]}]

# Scan chains between neighbouring tiles, quiet in this mode but timed like the chain
set_input_delay {*}$outside -max 396 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 404 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Results from the north tile
set_input_delay {*}$outside -max 272 [get_ports {up_depth[*] up_mask[*]}]
set_input_delay {*}$outside -min 0 [get_ports {up_depth[*] up_mask[*]}]

# Results to the south tile and the result port
set_output_delay {*}$outside -max 528 [get_ports {own_depth[*] own_mask[*] pass_depth[*] pass_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {own_depth[*] own_mask[*] pass_depth[*] pass_mask[*]}]
