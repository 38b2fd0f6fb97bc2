name,figure,value
situla_idd,bench_cycles_per_burst,12536
situla_idd,bench_latency_cycles,23929
situla_idd,bench_window_end_ns,945058
situla_idd,bench_window_start_ns,296698
situla_idd,cell_area_um2,801662
situla_idd,core_area_um2,3.56507e+06
situla_idd,die_area_um2,3.62149e+06
situla_idd,excepted_endpoints,204
situla_idd,exceptions,16
situla_idd,hold_slack_ns,0.040726
situla_idd,max_delays_ns,8.62
situla_idd,period_ns,8.62
situla_idd,power_mw,74.1659
situla_idd,setup_slack_ns,0.026843
situla_idd,synth_cells,38883
situla_idd,timed_endpoints,23537
situla_idd,wire_length_um,2.68175e+06
situla_idd_eco1,bench_cycles_per_burst,12536
situla_idd_eco1,bench_latency_cycles,23929
situla_idd_eco1,bench_window_end_ns,945058
situla_idd_eco1,bench_window_start_ns,296698
situla_idd_eco1,cell_area_um2,818528
situla_idd_eco1,core_area_um2,3.56507e+06
situla_idd_eco1,die_area_um2,3.62149e+06
situla_idd_eco1,excepted_endpoints,204
situla_idd_eco1,exceptions,16
situla_idd_eco1,hold_slack_ns,0.067053
situla_idd_eco1,max_delays_ns,8.62
situla_idd_eco1,period_ns,8.62
situla_idd_eco1,power_mw,90.1713
situla_idd_eco1,setup_slack_ns,0.221566
situla_idd_eco1,synth_cells,42009
situla_idd_eco1,timed_endpoints,23072
situla_idd_eco1,wire_length_um,2.74193e+06
