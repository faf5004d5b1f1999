name,figure,value
scr_a,bench_channel_msps,27.0002
scr_a,cell_area_um2,1.07054e+06
scr_a,core_area_um2,4.36283e+06
scr_a,die_area_um2,4.38156e+06
scr_a,excepted_endpoints,9848
scr_a,exceptions,16
scr_a,hold_slack_ns,0.080947
scr_a,max_delays_ns,68
scr_a,period_ns,8
scr_a,power_mw,70.5521
scr_a,setup_slack_ns,0.673844
scr_a,synth_cells,41692
scr_a,timed_endpoints,51699
scr_a,wire_length_um,3.84637e+06
scr_b,bench_channel_msps,27.0002
scr_b,cell_area_um2,1.06175e+06
scr_b,core_area_um2,4.05676e+06
scr_b,die_area_um2,4.07481e+06
scr_b,excepted_endpoints,9848
scr_b,exceptions,16
scr_b,hold_slack_ns,0.068488
scr_b,max_delays_ns,68
scr_b,period_ns,8
scr_b,power_mw,70.915
scr_b,setup_slack_ns,0.795506
scr_b,synth_cells,41692
scr_b,timed_endpoints,51699
scr_b,wire_length_um,4.05016e+06
