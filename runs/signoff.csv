name,figure,value
pcm_slice,bench_cycles,3268
pcm_slice,bench_hit_latency_cycles,9
pcm_slice,bench_read_latency_cycles,2
pcm_slice,bench_throughput_gbps,64
pcm_slice,cell_area_um2,2656.37
pcm_slice,core_area_um2,13076.7
pcm_slice,die_area_um2,13581.1
pcm_slice,excepted_endpoints,0
pcm_slice,exceptions,1
pcm_slice,hold_slack_ns,0.012363
pcm_slice,period_ns,1
pcm_slice,power_mw,11.585
pcm_slice,setup_slack_ns,0.088237
pcm_slice,synth_cells,15601
pcm_slice,timed_endpoints,14894
pcm_slice,wire_length_um,135910
