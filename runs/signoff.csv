name,figure,value
sce,bench_frame_cycles,8289
sce,cell_area_um2,9592.24
sce,core_area_um2,81881.3
sce,die_area_um2,118273
sce,excepted_endpoints,3048
sce,exceptions,14
sce,hold_slack_ns,0.009885
sce,max_delays_ns,0.678
sce,period_ns,0.678
sce,power_mw,206.158
sce,setup_slack_ns,0.022941
sce,synth_cells,43016
sce,timed_endpoints,56723
sce,wire_length_um,1.2802e+06
