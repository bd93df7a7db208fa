name,figure,value
sce,bench_live_msps,550.06
sce,bench_replay_latency_cycles,16
sce,bench_replay_msps,550.06
sce,bench_window_end_ns,15801.1
sce,bench_window_start_ns,13074.1
sce,cell_area_um2,3347.54
sce,core_area_um2,100974
sce,die_area_um2,101196
sce,excepted_endpoints,462
sce,exceptions,25
sce,hold_slack_ns,0.001948
sce,max_delays_ns,0.9
sce,period_ns,0.909
sce,power_mw,288.363
sce,setup_slack_ns,0.005716
sce,synth_cells,17659
sce,timed_endpoints,22257
sce,wire_length_um,306405
sce_part,bench_live_msps,550.06
sce_part,bench_replay_latency_cycles,16
sce_part,bench_replay_msps,550.06
sce_part,bench_window_end_ns,15792
sce_part,bench_window_start_ns,13065
sce_part,cell_area_um2,6085.12
sce_part,core_area_um2,17449.3
sce_part,die_area_um2,18273.6
sce_part,excepted_endpoints,0
sce_part,exceptions,1
sce_part,hold_slack_ns,0.006886
sce_part,period_ns,0.909
sce_part,power_mw,65.8597
sce_part,setup_slack_ns,0.005526
sce_part,synth_cells,38020
sce_part,timed_endpoints,24801
sce_part,wire_length_um,358336
