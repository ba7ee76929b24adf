name,figure,value
sce,bench_frame_cycles,8289
sce,cell_area_um2,10781.6
sce,core_area_um2,81881.3
sce,die_area_um2,118273
sce,excepted_endpoints,1530
sce,exceptions,9
sce,hold_slack_ns,0.007876
sce,max_delays_ns,0.678
sce,period_ns,0.678
sce,power_mw,217.34
sce,setup_slack_ns,0.031504
sce,synth_cells,49133
sce,timed_endpoints,78245
sce,wire_length_um,1.32486e+06
