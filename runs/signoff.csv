name,figure,value
vtu,bench_hit_latency,26
vtu,bench_idle_end_ns,3275.81
vtu,bench_idle_start_ns,2366.81
vtu,bench_quad_interval,2
vtu,bench_quads,1120
vtu,bench_steady_end_ns,2366.81
vtu,bench_steady_start_ns,342.466
vtu,cell_area_um2,20398.4
vtu,core_area_um2,45255.9
vtu,die_area_um2,47128.5
vtu,excepted_endpoints,1668
vtu,exceptions,10
vtu,hold_slack_ns,0.008223
vtu,max_delays_ns,0.909
vtu,period_ns,0.909
vtu,power_mw,94.5752
vtu,setup_slack_ns,0.010846
vtu,synth_cells,132926
vtu,timed_endpoints,69366
vtu,wire_length_um,1.1324e+06
