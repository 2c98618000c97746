name,figure,value
megrim_dbf,bench_cycles_per_beam_sample,4
megrim_dbf,bench_pipeline_latency_cycles,33
megrim_dbf,bench_traffic_end_ns,1.03316e+06
megrim_dbf,bench_traffic_start_ns,824229
megrim_dbf,cell_area_um2,2.09734e+06
megrim_dbf,core_area_um2,5.30846e+06
megrim_dbf,die_area_um2,5.45347e+06
megrim_dbf,excepted_endpoints,28766
megrim_dbf,exceptions,7
megrim_dbf,hold_slack_ns,0.020398
megrim_dbf,max_delays_ns,8
megrim_dbf,period_ns,8.695
megrim_dbf,pipeline_latency_spread_cycles,0
megrim_dbf,power_mw,234.376
megrim_dbf,setup_slack_ns,0.156164
megrim_dbf,synth_cells,92667
megrim_dbf,timed_endpoints,86699
megrim_dbf,wire_length_um,6.82739e+06
