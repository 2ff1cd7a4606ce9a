set_cmd_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains from the west neighbour and to the east neighbour, half a period each
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, quiet while shifting
set_input_delay {*}$outside -max 2500 [get_ports {chain_in[*] tile_column[*] up_depth[*] up_mask[*]}]
set_input_delay {*}$outside -min 0 [get_ports {chain_in[*] tile_column[*] up_depth[*] up_mask[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {chain_out[*] own_depth[*] own_mask[*] pass_depth[*] pass_mask[*]}]
set_output_delay {*}$outside -min 0 [get_ports {chain_out[*] own_depth[*] own_mask[*] pass_depth[*] pass_mask[*]}]
