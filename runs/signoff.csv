name,figure,value
vtu,bench_hit_latency,26
vtu,bench_idle_end_ns,3288.53
vtu,bench_idle_start_ns,2379.53
vtu,bench_quad_interval,2
vtu,bench_quads,1120
vtu,bench_steady_end_ns,2379.53
vtu,bench_steady_start_ns,355.192
vtu,cell_area_um2,20286.3
vtu,core_area_um2,45255.9
vtu,die_area_um2,47128.5
vtu,excepted_endpoints,1670
vtu,exceptions,10
vtu,hold_slack_ns,-0.015852
vtu,max_delays_ns,0.909
vtu,period_ns,0.909
vtu,power_mw,94.9459
vtu,setup_slack_ns,-0.006591
vtu,synth_cells,133230
vtu,timed_endpoints,69367
vtu,wire_length_um,1.13417e+06
