name,figure,value
heather_tdi-a,bench_line_cycles,513
heather_tdi-a,cell_area_um2,2983.93
heather_tdi-a,core_area_um2,170555
heather_tdi-a,die_area_um2,171621
heather_tdi-a,excepted_endpoints,680
heather_tdi-a,exceptions,16
heather_tdi-a,hold_slack_ns,0.009643
heather_tdi-a,line_time_ns,379.979
heather_tdi-a,max_delays_ns,10.7407
heather_tdi-a,period_ns,0.7407
heather_tdi-a,power_mw,737.959
heather_tdi-a,setup_slack_ns,0.025998
heather_tdi-a,synth_cells,11974
heather_tdi-a,timed_endpoints,20880
heather_tdi-a,wire_length_um,155091
heather_tdi-b,bench_line_cycles,513
heather_tdi-b,cell_area_um2,3028.21
heather_tdi-b,core_area_um2,156813
heather_tdi-b,die_area_um2,157859
heather_tdi-b,excepted_endpoints,680
heather_tdi-b,exceptions,16
heather_tdi-b,hold_slack_ns,0.004637
heather_tdi-b,line_time_ns,379.979
heather_tdi-b,max_delays_ns,10.7407
heather_tdi-b,period_ns,0.7407
heather_tdi-b,power_mw,737.929
heather_tdi-b,setup_slack_ns,0.025695
heather_tdi-b,synth_cells,11974
heather_tdi-b,timed_endpoints,20880
heather_tdi-b,wire_length_um,144731
heather_tdi_1500-a,bench_line_cycles,513
heather_tdi_1500-a,cell_area_um2,2724.64
heather_tdi_1500-a,core_area_um2,170555
heather_tdi_1500-a,die_area_um2,171621
heather_tdi_1500-a,excepted_endpoints,9098
heather_tdi_1500-a,exceptions,15
heather_tdi_1500-a,hold_slack_ns,0.006355
heather_tdi_1500-a,line_time_ns,341.966
heather_tdi_1500-a,max_delays_ns,10.6666
heather_tdi_1500-a,period_ns,0.6666
heather_tdi_1500-a,power_mw,826.862
heather_tdi_1500-a,setup_slack_ns,0.011473
heather_tdi_1500-a,synth_cells,12170
heather_tdi_1500-a,timed_endpoints,25097
heather_tdi_1500-a,wire_length_um,156692
heather_tdi_1500-b,bench_line_cycles,513
heather_tdi_1500-b,cell_area_um2,2758.89
heather_tdi_1500-b,core_area_um2,156813
heather_tdi_1500-b,die_area_um2,157859
heather_tdi_1500-b,excepted_endpoints,9098
heather_tdi_1500-b,exceptions,15
heather_tdi_1500-b,hold_slack_ns,0.003682
heather_tdi_1500-b,line_time_ns,341.966
heather_tdi_1500-b,max_delays_ns,10.6666
heather_tdi_1500-b,period_ns,0.6666
heather_tdi_1500-b,power_mw,827.094
heather_tdi_1500-b,setup_slack_ns,0.011686
heather_tdi_1500-b,synth_cells,12170
heather_tdi_1500-b,timed_endpoints,25097
heather_tdi_1500-b,wire_length_um,144057
heather_tdi_eco-a,bench_line_cycles,513
heather_tdi_eco-a,cell_area_um2,2983.93
heather_tdi_eco-a,core_area_um2,170555
heather_tdi_eco-a,die_area_um2,171621
heather_tdi_eco-a,excepted_endpoints,680
heather_tdi_eco-a,exceptions,16
heather_tdi_eco-a,hold_slack_ns,0.009641
heather_tdi_eco-a,line_time_ns,379.979
heather_tdi_eco-a,max_delays_ns,10.7407
heather_tdi_eco-a,period_ns,0.7407
heather_tdi_eco-a,power_mw,738.064
heather_tdi_eco-a,setup_slack_ns,0.026005
heather_tdi_eco-a,synth_cells,11974
heather_tdi_eco-a,timed_endpoints,20880
heather_tdi_eco-a,wire_length_um,155091
heather_tdi_eco-b,bench_line_cycles,513
heather_tdi_eco-b,cell_area_um2,3028.21
heather_tdi_eco-b,core_area_um2,156813
heather_tdi_eco-b,die_area_um2,157859
heather_tdi_eco-b,excepted_endpoints,680
heather_tdi_eco-b,exceptions,16
heather_tdi_eco-b,hold_slack_ns,0.004631
heather_tdi_eco-b,line_time_ns,379.979
heather_tdi_eco-b,max_delays_ns,10.7407
heather_tdi_eco-b,period_ns,0.7407
heather_tdi_eco-b,power_mw,738.035
heather_tdi_eco-b,setup_slack_ns,0.025585
heather_tdi_eco-b,synth_cells,11974
heather_tdi_eco-b,timed_endpoints,20880
heather_tdi_eco-b,wire_length_um,144731
tdi_slice,bench_line_cycles,513
tdi_slice,cell_area_um2,7351.91
tdi_slice,core_area_um2,24496.8
tdi_slice,die_area_um2,24675.7
tdi_slice,excepted_endpoints,0
tdi_slice,exceptions,4
tdi_slice,hold_slack_ns,0.00825
tdi_slice,period_ns,0.7407
tdi_slice,power_mw,177.168
tdi_slice,setup_slack_ns,0.019376
tdi_slice,synth_cells,37576
tdi_slice,timed_endpoints,45672
tdi_slice,wire_length_um,389504
tdi_slice_1500,bench_line_cycles,513
tdi_slice_1500,cell_area_um2,7637.06
tdi_slice_1500,core_area_um2,24496.8
tdi_slice_1500,die_area_um2,24675.7
tdi_slice_1500,excepted_endpoints,0
tdi_slice_1500,exceptions,3
tdi_slice_1500,hold_slack_ns,0.008425
tdi_slice_1500,period_ns,0.6666
tdi_slice_1500,power_mw,198.746
tdi_slice_1500,setup_slack_ns,0.007295
tdi_slice_1500,synth_cells,39932
tdi_slice_1500,timed_endpoints,58526
tdi_slice_1500,wire_length_um,412889
tdi_slice_eco,bench_line_cycles,513
tdi_slice_eco,cell_area_um2,7351.91
tdi_slice_eco,core_area_um2,24496.8
tdi_slice_eco,die_area_um2,24675.7
tdi_slice_eco,excepted_endpoints,0
tdi_slice_eco,exceptions,4
tdi_slice_eco,hold_slack_ns,0.008242
tdi_slice_eco,period_ns,0.7407
tdi_slice_eco,power_mw,177.192
tdi_slice_eco,setup_slack_ns,0.019375
tdi_slice_eco,synth_cells,37598
tdi_slice_eco,timed_endpoints,45679
tdi_slice_eco,wire_length_um,390540
