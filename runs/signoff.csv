name,figure,value
dcmp_slice,bench_cycles,14105
dcmp_slice,bench_mix_bytes_per_cycle,25.37
dcmp_slice,bench_virus_from_ns,2019.4
dcmp_slice,bench_virus_to_ns,15731.6
dcmp_slice,bench_virus_window_cycles,11660
dcmp_slice,cell_area_um2,6919.14
dcmp_slice,core_area_um2,23136.7
dcmp_slice,die_area_um2,24499.1
dcmp_slice,excepted_endpoints,19162
dcmp_slice,exceptions,3
dcmp_slice,hold_slack_ns,0.012077
dcmp_slice,multicycles,15
dcmp_slice,period_ns,1.176
dcmp_slice,power_mw,22.969
dcmp_slice,setup_slack_ns,0.043502
dcmp_slice,synth_cells,37189
dcmp_slice,timed_endpoints,49667
dcmp_slice,wire_length_um,332174
dcmp_top,bench_cycles,14105
dcmp_top,bench_mix_bytes_per_cycle,25.37
dcmp_top,bench_virus_from_ns,2019.4
dcmp_top,bench_virus_to_ns,15731.6
dcmp_top,bench_virus_window_cycles,11660
dcmp_top,cell_area_um2,9639.48
dcmp_top,core_area_um2,240217
dcmp_top,die_area_um2,242381
dcmp_top,excepted_endpoints,30784
dcmp_top,exceptions,18
dcmp_top,hold_slack_ns,0.014291
dcmp_top,max_delays_ns,20.584
dcmp_top,multicycles,15
dcmp_top,period_ns,1.176
dcmp_top,power_mw,195.18
dcmp_top,setup_slack_ns,0.114854
dcmp_top,synth_cells,31531
dcmp_top,timed_endpoints,67911
dcmp_top,wire_length_um,1.06844e+06
