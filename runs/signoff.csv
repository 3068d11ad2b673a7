name,figure,value
bonobo_idx,bench_score_end_ns,16914.1
bonobo_idx,bench_score_start_ns,534.137
bonobo_idx,bench_select_cycles,8548
bonobo_idx,cell_area_um2,8956.07
bonobo_idx,core_area_um2,36869.2
bonobo_idx,die_area_um2,38582.6
bonobo_idx,excepted_endpoints,2832
bonobo_idx,exceptions,18
bonobo_idx,hold_slack_ns,0.010683
bonobo_idx,max_delays_ns,1
bonobo_idx,period_ns,1
bonobo_idx,power_mw,61.9597
bonobo_idx,setup_slack_ns,0
bonobo_idx,synth_cells,58137
bonobo_idx,timed_endpoints,67920
bonobo_idx,wire_length_um,501594
bonobo_idx-eco1,bench_score_end_ns,16914.1
bonobo_idx-eco1,bench_score_start_ns,534.137
bonobo_idx-eco1,bench_select_cycles,8548
bonobo_idx-eco1,cell_area_um2,8383.46
bonobo_idx-eco1,core_area_um2,36869.2
bonobo_idx-eco1,die_area_um2,38582.6
bonobo_idx-eco1,excepted_endpoints,2816
bonobo_idx-eco1,exceptions,18
bonobo_idx-eco1,hold_slack_ns,0.01198
bonobo_idx-eco1,max_delays_ns,1
bonobo_idx-eco1,period_ns,1
bonobo_idx-eco1,power_mw,61.4594
bonobo_idx-eco1,setup_slack_ns,0
bonobo_idx-eco1,synth_cells,54718
bonobo_idx-eco1,timed_endpoints,65957
bonobo_idx-eco1,wire_length_um,398063
