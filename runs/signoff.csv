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
