name,figure,value
megrim_dbf,bench_cycles_per_beam_sample,4
megrim_dbf,bench_pipeline_latency_cycles,33
megrim_dbf,bench_traffic_end_ns,1.03316e+06
megrim_dbf,bench_traffic_start_ns,824229
megrim_dbf,cell_area_um2,2.16899e+06
megrim_dbf,core_area_um2,5.30846e+06
megrim_dbf,die_area_um2,5.45347e+06
megrim_dbf,excepted_endpoints,28814
megrim_dbf,exceptions,9
megrim_dbf,hold_slack_ns,0.020489
megrim_dbf,max_delays_ns,8
megrim_dbf,period_ns,8.695
megrim_dbf,pipeline_latency_spread_cycles,0
megrim_dbf,power_mw,265.699
megrim_dbf,setup_slack_ns,0.010872
megrim_dbf,synth_cells,92814
megrim_dbf,timed_endpoints,100666
megrim_dbf,wire_length_um,6.75572e+06
megrim_dbf_flight,bench_cycles_per_beam_sample,4
megrim_dbf_flight,bench_pipeline_latency_cycles,33
megrim_dbf_flight,bench_traffic_end_ns,1.03316e+06
megrim_dbf_flight,bench_traffic_start_ns,824229
megrim_dbf_flight,cell_area_um2,2.27403e+06
megrim_dbf_flight,core_area_um2,5.30846e+06
megrim_dbf_flight,die_area_um2,5.45347e+06
megrim_dbf_flight,excepted_endpoints,30430
megrim_dbf_flight,exceptions,9
megrim_dbf_flight,hold_slack_ns,0.021282
megrim_dbf_flight,max_delays_ns,8
megrim_dbf_flight,period_ns,8.695
megrim_dbf_flight,pipeline_latency_spread_cycles,0
megrim_dbf_flight,power_mw,274.376
megrim_dbf_flight,setup_slack_ns,0.030608
megrim_dbf_flight,synth_cells,97459
megrim_dbf_flight,timed_endpoints,106365
megrim_dbf_flight,wire_length_um,7.10609e+06
