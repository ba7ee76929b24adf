name,figure,value
sce,bench_frame_cycles,8289
sce,cell_area_um2,10545
sce,core_area_um2,81881.3
sce,die_area_um2,118273
sce,excepted_endpoints,3048
sce,exceptions,14
sce,hold_slack_ns,0.002402
sce,max_delays_ns,0.678
sce,period_ns,0.678
sce,power_mw,214
sce,setup_slack_ns,0.002964
sce,synth_cells,49133
sce,timed_endpoints,64307
sce,wire_length_um,1.3615e+06
