name,figure,value
scr_a,bench_channel_msps,32.4034
scr_a,cell_area_um2,1.10221e+06
scr_a,core_area_um2,4.36283e+06
scr_a,die_area_um2,4.38156e+06
scr_a,excepted_endpoints,10782
scr_a,exceptions,16
scr_a,hold_slack_ns,0.100831
scr_a,max_delays_ns,66.666
scr_a,period_ns,6.666
scr_a,power_mw,67.1402
scr_a,setup_slack_ns,0.211365
scr_a,synth_cells,42294
scr_a,timed_endpoints,54206
scr_a,wire_length_um,3.93936e+06
scr_a_1_1,bench_channel_msps,27.0002
scr_a_1_1,cell_area_um2,1.08056e+06
scr_a_1_1,core_area_um2,4.36283e+06
scr_a_1_1,die_area_um2,4.38156e+06
scr_a_1_1,excepted_endpoints,10184
scr_a_1_1,exceptions,16
scr_a_1_1,hold_slack_ns,0.082185
scr_a_1_1,max_delays_ns,68
scr_a_1_1,period_ns,8
scr_a_1_1,power_mw,73.6967
scr_a_1_1,setup_slack_ns,0.732734
scr_a_1_1,synth_cells,41734
scr_a_1_1,timed_endpoints,52017
scr_a_1_1,wire_length_um,3.85605e+06
scr_b,bench_channel_msps,32.4034
scr_b,cell_area_um2,1.10212e+06
scr_b,core_area_um2,4.05676e+06
scr_b,die_area_um2,4.07481e+06
scr_b,excepted_endpoints,10782
scr_b,exceptions,16
scr_b,hold_slack_ns,0.101624
scr_b,max_delays_ns,66.666
scr_b,period_ns,6.666
scr_b,power_mw,68.2663
scr_b,setup_slack_ns,0.258203
scr_b,synth_cells,42294
scr_b,timed_endpoints,54168
scr_b,wire_length_um,4.27532e+06
scr_b_1_1,bench_channel_msps,27.0002
scr_b_1_1,cell_area_um2,1.08234e+06
scr_b_1_1,core_area_um2,4.05676e+06
scr_b_1_1,die_area_um2,4.07481e+06
scr_b_1_1,excepted_endpoints,10184
scr_b_1_1,exceptions,16
scr_b_1_1,hold_slack_ns,0.080722
scr_b_1_1,max_delays_ns,68
scr_b_1_1,period_ns,8
scr_b_1_1,power_mw,74.8792
scr_b_1_1,setup_slack_ns,0.73159
scr_b_1_1,synth_cells,41734
scr_b_1_1,timed_endpoints,52017
scr_b_1_1,wire_length_um,4.08827e+06
scr_c,bench_channel_msps,32.4034
scr_c,cell_area_um2,1.17913e+06
scr_c,core_area_um2,4.2415e+06
scr_c,die_area_um2,4.25998e+06
scr_c,excepted_endpoints,12222
scr_c,exceptions,18
scr_c,hold_slack_ns,0.097569
scr_c,max_delays_ns,66.666
scr_c,multicycles,3
scr_c,period_ns,6.666
scr_c,power_mw,69.472
scr_c,setup_slack_ns,0.305506
scr_c,synth_cells,44824
scr_c,timed_endpoints,57782
scr_c,wire_length_um,3.73749e+06
