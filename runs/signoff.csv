name,figure,value
vtu,bench_hit_latency,26
vtu,bench_idle_end_ns,3275.81
vtu,bench_idle_start_ns,2366.81
vtu,bench_quad_interval,2
vtu,bench_quads,1120
vtu,bench_steady_end_ns,2366.81
vtu,bench_steady_start_ns,342.466
vtu,cell_area_um2,20293.8
vtu,core_area_um2,45255.9
vtu,die_area_um2,47128.5
vtu,excepted_endpoints,1668
vtu,exceptions,10
vtu,hold_slack_ns,-0.000683
vtu,max_delays_ns,0.909
vtu,period_ns,0.909
vtu,power_mw,94.5411
vtu,setup_slack_ns,-0.040689
vtu,synth_cells,132926
vtu,timed_endpoints,69366
vtu,wire_length_um,1.13043e+06
