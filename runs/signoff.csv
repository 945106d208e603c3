name,figure,value
sector,bench_fb_latency_cycles,3
sector,bench_gscrub_cycles,380
sector,bench_sweep_cycles,76
sector,bench_sweep_frames,19
sector,cell_area_um2,194129
sector,core_area_um2,3.61536e+06
sector,die_area_um2,3.61536e+06
sector,excepted_endpoints,8
sector,exceptions,4
sector,hold_slack_ns,0.037811
sector,period_ns,13.333
sector,power_mw,79.0486
sector,scrub_cycles_per_frame,4
sector,setup_slack_ns,-0.794354
sector,synth_cells,10702
sector,timed_endpoints,14396
sector,wire_length_um,1.60133e+06
tile,bench_fb_latency_cycles,3
tile,bench_gscrub_cycles,380
tile,bench_sweep_cycles,76
tile,bench_sweep_frames,19
tile,cell_area_um2,188014
tile,core_area_um2,391375
tile,die_area_um2,405209
tile,excepted_endpoints,1112
tile,exceptions,6
tile,hold_slack_ns,0.070207
tile,multicycles,3
tile,period_ns,13.333
tile,power_mw,5.9216
tile,setup_slack_ns,-1.04773
tile,synth_cells,16486
tile,timed_endpoints,7089
tile,wire_length_um,1.56886e+06
