name,figure,value
dcmp_slice,bench_cycles,2906
dcmp_slice,bench_mix_bytes_per_cycle,25.37
dcmp_slice,bench_virus_from_ns,388.3
dcmp_slice,bench_virus_to_ns,3335.4
dcmp_slice,cell_area_um2,6907.04
dcmp_slice,core_area_um2,23136.7
dcmp_slice,die_area_um2,24499.1
dcmp_slice,excepted_endpoints,19162
dcmp_slice,exceptions,3
dcmp_slice,hold_slack_ns,0.010791
dcmp_slice,multicycles,15
dcmp_slice,period_ns,1.176
dcmp_slice,power_mw,20.5123
dcmp_slice,setup_slack_ns,0.047088
dcmp_slice,synth_cells,37189
dcmp_slice,timed_endpoints,49667
dcmp_slice,wire_length_um,323438
