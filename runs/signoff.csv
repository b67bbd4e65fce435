name,figure,value
mlse_tile,bench_latency_cycles,75
mlse_tile,bench_pairs_per_cycle,9.882
mlse_tile,cell_area_um2,9010.25
mlse_tile,core_area_um2,17077.3
mlse_tile,die_area_um2,17646.5
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,4
mlse_tile,hold_slack_ns,0.006332
mlse_tile,period_ns,0.889
mlse_tile,power_mw,34.9682
mlse_tile,setup_slack_ns,0.003293
mlse_tile,synth_cells,64000
mlse_tile,timed_endpoints,21034
mlse_tile,wire_length_um,377400
mlse_top,bench_latency_cycles,75
mlse_top,bench_pairs_per_cycle,9.882
mlse_top,cell_area_um2,3522.94
mlse_top,core_area_um2,278551
mlse_top,die_area_um2,281022
mlse_top,excepted_endpoints,32
mlse_top,exceptions,10
mlse_top,hold_slack_ns,0.001732
mlse_top,max_delays_ns,10.835
mlse_top,period_ns,0.889
mlse_top,power_mw,436.959
mlse_top,setup_slack_ns,0.005419
mlse_top,synth_cells,10615
mlse_top,timed_endpoints,14370
mlse_top,wire_length_um,451803
