name,figure,value
zpe,bench_latency_cycles,17
zpe,bench_samples_per_cycle,96
zpe,cell_area_um2,4100.92
zpe,core_area_um2,116462
zpe,die_area_um2,116462
zpe,excepted_endpoints,1260
zpe,exceptions,22
zpe,hold_slack_ns,0.007772
zpe,max_delays_ns,15.01
zpe,period_ns,0.8
zpe,power_mw,277.445
zpe,setup_slack_ns,0.020819
zpe,synth_cells,17758
zpe,timed_endpoints,40744
zpe,wire_length_um,249633
zpe_tile,bench_latency_cycles,17
zpe_tile,bench_samples_per_cycle,96
zpe_tile,cell_area_um2,3372.28
zpe_tile,core_area_um2,5536.54
zpe_tile,die_area_um2,5716.16
zpe_tile,excepted_endpoints,0
zpe_tile,exceptions,2
zpe_tile,hold_slack_ns,0.007791
zpe_tile,period_ns,0.8
zpe_tile,power_mw,14.5114
zpe_tile,setup_slack_ns,0.03486
zpe_tile,synth_cells,17881
zpe_tile,timed_endpoints,15806
zpe_tile,wire_length_um,141131
