name,figure,value
kiewa_mqd,bench_latency_cycles,11
kiewa_mqd,bench_mentries_per_s,1611.3
kiewa_mqd,cell_area_um2,11971.4
kiewa_mqd,core_area_um2,46938.1
kiewa_mqd,die_area_um2,47887
kiewa_mqd,excepted_endpoints,37723
kiewa_mqd,exceptions,11
kiewa_mqd,hold_slack_ns,0.006192
kiewa_mqd,max_delays_ns,11.2412
kiewa_mqd,period_ns,1.2412
kiewa_mqd,power_mw,63.7405
kiewa_mqd,setup_slack_ns,0.012499
kiewa_mqd,synth_cells,62386
kiewa_mqd,timed_endpoints,65149
kiewa_mqd,wire_length_um,889454
