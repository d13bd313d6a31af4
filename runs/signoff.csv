name,figure,value
mee_channel,bench_line_cycles,25
mee_channel,bench_pad_latency_cycles,29
mee_channel,bench_workload_end_ns,12032
mee_channel,bench_workload_start_ns,1747
mee_channel,bench_write_line_cycles,25
mee_channel,cell_area_um2,14252.7
mee_channel,core_area_um2,38578.7
mee_channel,die_area_um2,39563.1
mee_channel,excepted_endpoints,310
mee_channel,exceptions,30
mee_channel,hold_slack_ns,0.006577
mee_channel,max_delays_ns,1
mee_channel,period_ns,1
mee_channel,power_mw,69.6239
mee_channel,setup_slack_ns,-0.026644
mee_channel,synth_cells,104910
mee_channel,timed_endpoints,73463
mee_channel,wire_length_um,839296
mee_top,bench_line_cycles,25
mee_top,bench_workload_end_ns,6920
mee_top,bench_workload_start_ns,2621
mee_top,cell_area_um2,6746.6
mee_top,core_area_um2,425399
mee_top,die_area_um2,428587
mee_top,excepted_endpoints,2124
mee_top,exceptions,51
mee_top,hold_slack_ns,-0.078868
mee_top,max_delays_ns,1
mee_top,period_ns,1
mee_top,power_mw,776.045
mee_top,setup_slack_ns,-0.17582
mee_top,synth_cells,22022
mee_top,timed_endpoints,55586
mee_top,wire_length_um,679344
