name,figure,value
minerva_dem,bench_idle_end_ns,14960.8
minerva_dem,bench_idle_start_ns,4968.43
minerva_dem,bench_live_latency_cycles,17
minerva_dem,bench_load_end_ns,519085
minerva_dem,bench_load_start_ns,510224
minerva_dem,bench_replay_cycles_per_symbol,4
minerva_dem,cell_area_um2,1.35678e+06
minerva_dem,core_area_um2,2.72364e+06
minerva_dem,die_area_um2,2.78275e+06
minerva_dem,excepted_endpoints,1428
minerva_dem,exceptions,11
minerva_dem,hold_slack_ns,0.027889
minerva_dem,max_delays_ns,6.944
minerva_dem,period_ns,6.944
minerva_dem,power_mw,123.258
minerva_dem,setup_slack_ns,0.048773
minerva_dem,synth_cells,176080
minerva_dem,timed_endpoints,33483
minerva_dem,wire_length_um,4.93072e+06
