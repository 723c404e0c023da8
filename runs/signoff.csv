name,figure,value
lpa_channel,bench_beat_rate,1
lpa_channel,bench_record_rate,2
lpa_channel,bench_trigger_latency,9
lpa_channel,cell_area_um2,548765
lpa_channel,core_area_um2,1.37975e+06
lpa_channel,die_area_um2,1.43325e+06
lpa_channel,excepted_endpoints,0
lpa_channel,exceptions,4
lpa_channel,hold_slack_ns,0.056694
lpa_channel,period_ns,8.5
lpa_channel,power_mw,41.575
lpa_channel,setup_slack_ns,-0.030946
lpa_channel,synth_cells,23024
lpa_channel,timed_endpoints,29466
lpa_channel,wire_length_um,2.20567e+06
