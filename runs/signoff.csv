name,figure,value
sce,bench_frame_cycles,8289
sce,cell_area_um2,10735
sce,core_area_um2,81881.3
sce,die_area_um2,118273
sce,excepted_endpoints,1530
sce,exceptions,9
sce,hold_slack_ns,0.005915
sce,max_delays_ns,0.678
sce,period_ns,0.678
sce,power_mw,195.832
sce,setup_slack_ns,0.078608
sce,synth_cells,48490
sce,timed_endpoints,78252
sce,wire_length_um,1.28801e+06
sce_1600,bench_frame_cycles,8289
sce_1600,cell_area_um2,10735
sce_1600,core_area_um2,81881.3
sce_1600,die_area_um2,118273
sce_1600,excepted_endpoints,1530
sce_1600,exceptions,9
sce_1600,hold_slack_ns,0.005915
sce_1600,max_delays_ns,0.625
sce_1600,period_ns,0.625
sce_1600,power_mw,212.309
sce_1600,setup_slack_ns,0.025608
sce_1600,synth_cells,48490
sce_1600,timed_endpoints,78252
sce_1600,wire_length_um,1.28801e+06
