name,figure,value
lpa_channel,bench_beat_rate,1
lpa_channel,bench_record_rate,2
lpa_channel,bench_trigger_latency,9
lpa_channel,cell_area_um2,592042
lpa_channel,core_area_um2,1.37975e+06
lpa_channel,die_area_um2,1.43325e+06
lpa_channel,excepted_endpoints,0
lpa_channel,exceptions,4
lpa_channel,hold_slack_ns,0.055066
lpa_channel,period_ns,8.5
lpa_channel,power_mw,42.5613
lpa_channel,setup_slack_ns,0.033679
lpa_channel,synth_cells,21368
lpa_channel,timed_endpoints,30264
lpa_channel,wire_length_um,2.40231e+06
lpa_top,bench_beat_rate,1
lpa_top,bench_record_rate,2
lpa_top,bench_trigger_latency,9
lpa_top,cell_area_um2,855295
lpa_top,core_area_um2,8.0421e+06
lpa_top,die_area_um2,8.2961e+06
lpa_top,excepted_endpoints,10388
lpa_top,exceptions,20
lpa_top,hold_slack_ns,0.03817
lpa_top,max_delays_ns,68.5
lpa_top,period_ns,8.5
lpa_top,power_mw,251.269
lpa_top,setup_slack_ns,0.113383
lpa_top,synth_cells,27190
lpa_top,timed_endpoints,33013
lpa_top,wire_length_um,4.48383e+06
