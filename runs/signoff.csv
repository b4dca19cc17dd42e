name,figure,value
eoc_partition,bench_cycles,12695
eoc_partition,bench_hotspot_words_per_kcycle,2000
eoc_partition,cell_area_um2,582090
eoc_partition,core_area_um2,1.79022e+06
eoc_partition,die_area_um2,1.8131e+06
eoc_partition,excepted_endpoints,1859
eoc_partition,exceptions,19
eoc_partition,hold_slack_ns,0.031644
eoc_partition,max_delays_ns,50.75
eoc_partition,period_ns,6.45
eoc_partition,power_mw,14.9829
eoc_partition,setup_slack_ns,0.038703
eoc_partition,synth_cells,23148
eoc_partition,timed_endpoints,33491
eoc_partition,wire_length_um,1.82846e+06
eoc_top,bench_cycles,12695
eoc_top,bench_hotspot_words_per_kcycle,2000
eoc_top,cell_area_um2,283090
eoc_top,core_area_um2,621287
eoc_top,die_area_um2,8.02894e+06
eoc_top,excepted_endpoints,4957
eoc_top,exceptions,24
eoc_top,hold_slack_ns,0.005758
eoc_top,max_delays_ns,82.25
eoc_top,period_ns,6.45
eoc_top,power_mw,71.4503
eoc_top,setup_slack_ns,0.135884
eoc_top,synth_cells,9867
eoc_top,timed_endpoints,26815
eoc_top,wire_length_um,1.3679e+06
