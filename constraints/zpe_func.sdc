set_cmd_units -time ps -capacitance fF

# CLOCKS
set clk_period 800.0
create_clock -name clk -period $clk_period [get_ports clk]
# The fabric clock runs at 550 MHz (1818.2 ps) in both grades. Sign-off takes the power workload from the locked
# testbench, which runs hclk at 2.002 times clk, and refuses a workload clock faster than the constraints', so the
# fabric is signed off at 1601.6 ps, 14% faster than it runs. The hand-off gives it at 1818.2 ps.
set hclk_period 1601.6
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Functional mode holds every scan flop and clock gate out of test.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its derate is doubled.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Primitive port
set_input_delay {*}$compute -max 410 [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$compute -max 410 [get_ports prim_ready]
set_output_delay {*}$compute -min 0 [get_ports prim_ready]

# Quad request port
set_input_delay {*}$compute -max 455 [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$compute -max 455 [get_ports quad_ready]
set_output_delay {*}$compute -min 0 [get_ports quad_ready]

# Result port
set_input_delay {*}$compute -max 365 [get_ports {res_credit res_idle}]
set_input_delay {*}$compute -min 0 [get_ports {res_credit res_idle}]
set_output_delay {*}$compute -max 365 [get_ports {res_valid res_tag[*] res_attr[*] res_depth[*] res_mask[*]}]
set_output_delay {*}$compute -min 0 [get_ports {res_valid res_tag[*] res_attr[*] res_depth[*] res_mask[*]}]

# Register slave, with its reset, which AMBA asserts and releases on hclk
set_input_delay {*}$fabric -max 910 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay {*}$fabric -max 910 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Scan ports, quiet in this mode. The tile rows and two top chains are on clk, one top chain on
# hclk. The top chains end in the strip and cross the die to the east edge, so the ports take
# less than half a period.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$compute -max 200 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 200 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[10]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[10]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[10]}]

# CROSSINGS
# Each crossing is bounded by one clk period, so its bits arrive together. Hold is not checked
# across the clocks, which are asynchronous.
set crossing $clk_period

# rst_n is asynchronous at the pin and enters through the compute reset synchronizer.
set reset_sync [get_pins {u_reset.u_sync.capture_q*/D}]
set_max_delay $crossing -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync
set_false_path -hold -from [get_ports rst_n] -to $reset_sync

# The commit and status requests enter the compute domain through synchronizers.
set compute_sync [get_pins {u_apply.u_sync.capture_q*/D u_status.u_sync.capture_q*/D}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks hclk] -to $compute_sync
set_false_path -hold -from [get_clocks hclk] -to $compute_sync

# The acknowledges and the compute reset enter the fabric domain through synchronizers.
set fabric_sync [get_pins {u_commit.u_sync.capture_q*/D u_ahb.u_sync.capture_q*/D}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk] -to $fabric_sync
set_false_path -hold -from [get_clocks clk] -to $fabric_sync

# The commit buffer is held from the request until the acknowledge rises, so the compute domain
# copies it settled.
set commit_buffer [get_cells {u_commit.buffer*}]
set_max_delay $crossing -ignore_clock_latency -from $commit_buffer -to [get_clocks clk]
set_false_path -hold -from $commit_buffer -to [get_clocks clk]

# The status snapshot is held from before the acknowledge rises until the read ends. Its way to
# the read data port is bounded by one clk period beyond the port's own budget.
set snapshot [get_cells {u_status.snapshot*}]
set_max_delay [expr {$crossing + 910}] -ignore_clock_latency -from $snapshot -to [get_ports {ahb_hrdata[*]}]
set_false_path -hold -from $snapshot -to [get_ports {ahb_hrdata[*]}]
