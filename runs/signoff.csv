name,figure,value
zpe,bench_latency_cycles,17
zpe,bench_samples_per_cycle,96
zpe,cell_area_um2,4214.99
zpe,core_area_um2,139554
zpe,die_area_um2,139554
zpe,excepted_endpoints,1260
zpe,exceptions,22
zpe,hold_slack_ns,0.003527
zpe,max_delays_ns,15.2282
zpe,period_ns,0.9091
zpe,power_mw,283.74
zpe,setup_slack_ns,0.027995
zpe,synth_cells,17358
zpe,timed_endpoints,40628
zpe,wire_length_um,302880
zpe_tile,bench_latency_cycles,17
zpe_tile,bench_samples_per_cycle,96
zpe_tile,cell_area_um2,3415.93
zpe_tile,core_area_um2,5709.35
zpe_tile,die_area_um2,5891.78
zpe_tile,excepted_endpoints,0
zpe_tile,exceptions,2
zpe_tile,hold_slack_ns,0.006618
zpe_tile,period_ns,0.90909
zpe_tile,power_mw,14.5796
zpe_tile,setup_slack_ns,0.036306
zpe_tile,synth_cells,19387
zpe_tile,timed_endpoints,15698
zpe_tile,wire_length_um,143105
