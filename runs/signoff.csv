name,figure,value
zpe,bench_latency_cycles,17
zpe,bench_samples_per_cycle,96
zpe,cell_area_um2,4629.02
zpe,core_area_um2,119008
zpe,die_area_um2,119008
zpe,excepted_endpoints,1260
zpe,exceptions,22
zpe,hold_slack_ns,0.012398
zpe,max_delays_ns,15.2282
zpe,period_ns,0.9091
zpe,power_mw,283.906
zpe,setup_slack_ns,0.039914
zpe,synth_cells,17262
zpe,timed_endpoints,40600
zpe,wire_length_um,327030
zpe_tile,bench_latency_cycles,17
zpe_tile,bench_samples_per_cycle,96
zpe_tile,cell_area_um2,3390.89
zpe_tile,core_area_um2,4735.58
zpe_tile,die_area_um2,4901.8
zpe_tile,excepted_endpoints,0
zpe_tile,exceptions,2
zpe_tile,hold_slack_ns,0.005227
zpe_tile,period_ns,0.90909
zpe_tile,power_mw,14.4974
zpe_tile,setup_slack_ns,0.032629
zpe_tile,synth_cells,19387
zpe_tile,timed_endpoints,15698
zpe_tile,wire_length_um,137132
