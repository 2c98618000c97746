name,figure,value
megrim_dbf,bench_cycles_per_beam_sample,4
megrim_dbf,bench_pipeline_latency_cycles,33
megrim_dbf,bench_traffic_end_ns,1.03316e+06
megrim_dbf,bench_traffic_start_ns,824229
megrim_dbf,cell_area_um2,2.09734e+06
megrim_dbf,core_area_um2,5.30846e+06
megrim_dbf,die_area_um2,5.45347e+06
megrim_dbf,excepted_endpoints,28958
megrim_dbf,exceptions,9
megrim_dbf,hold_slack_ns,0.020398
megrim_dbf,max_delays_ns,8
megrim_dbf,period_ns,8.695
megrim_dbf,pipeline_latency_spread_cycles,0
megrim_dbf,power_mw,234.376
megrim_dbf,setup_slack_ns,0.156164
megrim_dbf,synth_cells,92667
megrim_dbf,timed_endpoints,101035
megrim_dbf,wire_length_um,6.82739e+06
megrim_dbf_flight,bench_cycles_per_beam_sample,4
megrim_dbf_flight,bench_pipeline_latency_cycles,33
megrim_dbf_flight,bench_traffic_end_ns,1.03316e+06
megrim_dbf_flight,bench_traffic_start_ns,824229
megrim_dbf_flight,cell_area_um2,2.20767e+06
megrim_dbf_flight,core_area_um2,5.30846e+06
megrim_dbf_flight,die_area_um2,5.45347e+06
megrim_dbf_flight,excepted_endpoints,30620
megrim_dbf_flight,exceptions,9
megrim_dbf_flight,hold_slack_ns,0.020679
megrim_dbf_flight,max_delays_ns,8
megrim_dbf_flight,period_ns,8.695
megrim_dbf_flight,pipeline_latency_spread_cycles,0
megrim_dbf_flight,power_mw,242.582
megrim_dbf_flight,setup_slack_ns,0.105525
megrim_dbf_flight,synth_cells,97581
megrim_dbf_flight,timed_endpoints,106757
megrim_dbf_flight,wire_length_um,7.02908e+06
