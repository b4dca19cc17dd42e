name,figure,value
eoc_partition,bench_cycles,12695
eoc_partition,bench_hotspot_words_per_kcycle,2000
eoc_partition,cell_area_um2,605202
eoc_partition,core_area_um2,1.9066e+06
eoc_partition,die_area_um2,1.93022e+06
eoc_partition,excepted_endpoints,1798
eoc_partition,exceptions,20
eoc_partition,hold_slack_ns,0.094427
eoc_partition,max_delays_ns,50.85
eoc_partition,period_ns,6.45
eoc_partition,power_mw,15.2871
eoc_partition,setup_slack_ns,0.010083
eoc_partition,synth_cells,23895
eoc_partition,timed_endpoints,33909
eoc_partition,wire_length_um,1.90465e+06
eoc_partition-1.1,bench_cycles,12695
eoc_partition-1.1,bench_hotspot_words_per_kcycle,2000
eoc_partition-1.1,cell_area_um2,620841
eoc_partition-1.1,core_area_um2,1.9066e+06
eoc_partition-1.1,die_area_um2,1.93022e+06
eoc_partition-1.1,excepted_endpoints,1878
eoc_partition-1.1,exceptions,20
eoc_partition-1.1,hold_slack_ns,0.094424
eoc_partition-1.1,max_delays_ns,50.85
eoc_partition-1.1,period_ns,6.45
eoc_partition-1.1,power_mw,15.4583
eoc_partition-1.1,setup_slack_ns,0.010648
eoc_partition-1.1,synth_cells,24615
eoc_partition-1.1,timed_endpoints,34191
eoc_partition-1.1,wire_length_um,2.10353e+06
eoc_partition-1.2,bench_cycles,12695
eoc_partition-1.2,bench_hotspot_words_per_kcycle,2000
eoc_partition-1.2,cell_area_um2,623624
eoc_partition-1.2,core_area_um2,1.9066e+06
eoc_partition-1.2,die_area_um2,1.93022e+06
eoc_partition-1.2,excepted_endpoints,1878
eoc_partition-1.2,exceptions,20
eoc_partition-1.2,hold_slack_ns,0.094424
eoc_partition-1.2,max_delays_ns,50.85
eoc_partition-1.2,period_ns,6.45
eoc_partition-1.2,power_mw,15.4584
eoc_partition-1.2,setup_slack_ns,0.010648
eoc_partition-1.2,synth_cells,24615
eoc_partition-1.2,timed_endpoints,34191
eoc_partition-1.2,wire_length_um,2.10492e+06
eoc_partition-1.3,bench_cycles,12695
eoc_partition-1.3,bench_hotspot_words_per_kcycle,2000
eoc_partition-1.3,cell_area_um2,623624
eoc_partition-1.3,core_area_um2,1.9066e+06
eoc_partition-1.3,die_area_um2,1.93022e+06
eoc_partition-1.3,excepted_endpoints,1878
eoc_partition-1.3,exceptions,20
eoc_partition-1.3,hold_slack_ns,0.094424
eoc_partition-1.3,max_delays_ns,50.85
eoc_partition-1.3,period_ns,6.45
eoc_partition-1.3,power_mw,15.4611
eoc_partition-1.3,setup_slack_ns,0.010648
eoc_partition-1.3,synth_cells,24667
eoc_partition-1.3,timed_endpoints,34195
eoc_partition-1.3,wire_length_um,2.10657e+06
eoc_partition-2.1,bench_cycles,12695
eoc_partition-2.1,bench_hotspot_words_per_kcycle,2000
eoc_partition-2.1,cell_area_um2,615092
eoc_partition-2.1,core_area_um2,1.9066e+06
eoc_partition-2.1,die_area_um2,1.93022e+06
eoc_partition-2.1,excepted_endpoints,1906
eoc_partition-2.1,exceptions,20
eoc_partition-2.1,hold_slack_ns,0.033124
eoc_partition-2.1,max_delays_ns,50.85
eoc_partition-2.1,period_ns,6.45
eoc_partition-2.1,power_mw,10.3489
eoc_partition-2.1,setup_slack_ns,0.02337
eoc_partition-2.1,synth_cells,25133
eoc_partition-2.1,timed_endpoints,34285
eoc_partition-2.1,wire_length_um,2.01248e+06
eoc_top,bench_cycles,12695
eoc_top,bench_hotspot_words_per_kcycle,2000
eoc_top,cell_area_um2,338565
eoc_top,core_area_um2,8.6516e+06
eoc_top,die_area_um2,8.6516e+06
eoc_top,excepted_endpoints,4962
eoc_top,exceptions,25
eoc_top,hold_slack_ns,0.04817
eoc_top,max_delays_ns,82.55
eoc_top,period_ns,6.45
eoc_top,power_mw,74.3361
eoc_top,setup_slack_ns,0.006217
eoc_top,synth_cells,9867
eoc_top,timed_endpoints,26815
eoc_top,wire_length_um,1.60689e+06
eoc_top-1.1,bench_cycles,12695
eoc_top-1.1,bench_hotspot_words_per_kcycle,2000
eoc_top-1.1,cell_area_um2,338565
eoc_top-1.1,core_area_um2,8.6516e+06
eoc_top-1.1,die_area_um2,8.6516e+06
eoc_top-1.1,excepted_endpoints,4962
eoc_top-1.1,exceptions,25
eoc_top-1.1,hold_slack_ns,0.056065
eoc_top-1.1,max_delays_ns,82.55
eoc_top-1.1,period_ns,6.45
eoc_top-1.1,power_mw,75.0262
eoc_top-1.1,setup_slack_ns,0.006217
eoc_top-1.1,synth_cells,9867
eoc_top-1.1,timed_endpoints,26815
eoc_top-1.1,wire_length_um,1.60689e+06
eoc_top-1.2,bench_cycles,12695
eoc_top-1.2,bench_hotspot_words_per_kcycle,2000
eoc_top-1.2,cell_area_um2,342227
eoc_top-1.2,core_area_um2,8.6516e+06
eoc_top-1.2,die_area_um2,8.6516e+06
eoc_top-1.2,excepted_endpoints,4962
eoc_top-1.2,exceptions,25
eoc_top-1.2,hold_slack_ns,0.056065
eoc_top-1.2,max_delays_ns,82.55
eoc_top-1.2,period_ns,6.45
eoc_top-1.2,power_mw,75.0268
eoc_top-1.2,setup_slack_ns,0.006217
eoc_top-1.2,synth_cells,9867
eoc_top-1.2,timed_endpoints,26815
eoc_top-1.2,wire_length_um,1.60863e+06
eoc_top-1.3,bench_cycles,12695
eoc_top-1.3,bench_hotspot_words_per_kcycle,2000
eoc_top-1.3,cell_area_um2,342227
eoc_top-1.3,core_area_um2,8.6516e+06
eoc_top-1.3,die_area_um2,8.6516e+06
eoc_top-1.3,excepted_endpoints,4962
eoc_top-1.3,exceptions,25
eoc_top-1.3,hold_slack_ns,0.056065
eoc_top-1.3,max_delays_ns,82.55
eoc_top-1.3,period_ns,6.45
eoc_top-1.3,power_mw,75.0375
eoc_top-1.3,setup_slack_ns,0.006217
eoc_top-1.3,synth_cells,9867
eoc_top-1.3,timed_endpoints,26815
eoc_top-1.3,wire_length_um,1.60863e+06
eoc_top-2.1,bench_cycles,12695
eoc_top-2.1,bench_hotspot_words_per_kcycle,2000
eoc_top-2.1,cell_area_um2,363370
eoc_top-2.1,core_area_um2,8.6516e+06
eoc_top-2.1,die_area_um2,8.6516e+06
eoc_top-2.1,excepted_endpoints,4962
eoc_top-2.1,exceptions,25
eoc_top-2.1,hold_slack_ns,0.035623
eoc_top-2.1,max_delays_ns,82.55
eoc_top-2.1,period_ns,6.45
eoc_top-2.1,power_mw,51.2314
eoc_top-2.1,setup_slack_ns,0.017422
eoc_top-2.1,synth_cells,9952
eoc_top-2.1,timed_endpoints,26993
eoc_top-2.1,wire_length_um,1.6792e+06
