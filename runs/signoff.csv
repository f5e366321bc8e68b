name,figure,value
pcm_missbuf,bench_cycles,3268
pcm_missbuf,bench_hit_latency_cycles,9
pcm_missbuf,bench_read_latency_cycles,2
pcm_missbuf,bench_throughput_gbps,64
pcm_missbuf,cell_area_um2,4114.11
pcm_missbuf,core_area_um2,19575.9
pcm_missbuf,die_area_um2,20185.3
pcm_missbuf,excepted_endpoints,0
pcm_missbuf,exceptions,1
pcm_missbuf,hold_slack_ns,0.012695
pcm_missbuf,period_ns,1
pcm_missbuf,power_mw,4.46041
pcm_missbuf,setup_slack_ns,0.067271
pcm_missbuf,synth_cells,15954
pcm_missbuf,timed_endpoints,32326
pcm_missbuf,wire_length_um,272598
pcm_slice,bench_cycles,3268
pcm_slice,bench_hit_latency_cycles,9
pcm_slice,bench_read_latency_cycles,2
pcm_slice,bench_throughput_gbps,64
pcm_slice,cell_area_um2,2607.06
pcm_slice,core_area_um2,13076.7
pcm_slice,die_area_um2,13581.1
pcm_slice,excepted_endpoints,0
pcm_slice,exceptions,1
pcm_slice,hold_slack_ns,0.012956
pcm_slice,period_ns,1
pcm_slice,power_mw,11.5345
pcm_slice,setup_slack_ns,0.091634
pcm_slice,synth_cells,15675
pcm_slice,timed_endpoints,14894
pcm_slice,wire_length_um,135146
pcm_top,bench_cycles,3268
pcm_top,bench_hit_latency_cycles,9
pcm_top,bench_read_latency_cycles,2
pcm_top,bench_throughput_gbps,64
pcm_top,cell_area_um2,10778.5
pcm_top,core_area_um2,164778
pcm_top,die_area_um2,168571
pcm_top,excepted_endpoints,368
pcm_top,exceptions,21
pcm_top,hold_slack_ns,0.005744
pcm_top,max_delays_ns,5
pcm_top,period_ns,1
pcm_top,power_mw,77.0117
pcm_top,setup_slack_ns,0.074337
pcm_top,synth_cells,37969
pcm_top,timed_endpoints,79679
pcm_top,wire_length_um,1.42557e+06
