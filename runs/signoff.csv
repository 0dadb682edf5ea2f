name,figure,value
vtu,bench_hit_latency,26
vtu,bench_idle_end_ns,3274.9
vtu,bench_idle_start_ns,2365.9
vtu,bench_quad_interval,2
vtu,bench_quads,1120
vtu,bench_steady_end_ns,2365.9
vtu,bench_steady_start_ns,341.557
vtu,cell_area_um2,18531.8
vtu,core_area_um2,45255.9
vtu,die_area_um2,47128.5
vtu,excepted_endpoints,1142
vtu,exceptions,8
vtu,hold_slack_ns,-0.021388
vtu,max_delays_ns,0.909
vtu,period_ns,0.909
vtu,power_mw,89.7263
vtu,setup_slack_ns,-0.103438
vtu,synth_cells,126085
vtu,timed_endpoints,62098
vtu,wire_length_um,921421
