name,figure,value
pdu_slice,bench_cycles,3000
pdu_slice,bench_full_end_ns,7066
pdu_slice,bench_full_start_ns,4939
pdu_slice,bench_idle_end_ns,4656
pdu_slice,bench_idle_start_ns,3592
pdu_slice,bench_line_rate_pct,100
pdu_slice,bench_small_control_rate_pct,67
pdu_slice,bench_small_data_rate_pct,90
pdu_slice,cell_area_um2,14173.4
pdu_slice,core_area_um2,19653.6
pdu_slice,die_area_um2,19750.2
pdu_slice,excepted_endpoints,1020
pdu_slice,exceptions,14
pdu_slice,hold_slack_ns,0.002089
pdu_slice,max_delays_ns,1.0635
pdu_slice,period_ns,0.709
pdu_slice,power_mw,19.3915
pdu_slice,setup_slack_ns,0.001255
pdu_slice,synth_cells,78085
pdu_slice,timed_endpoints,81000
pdu_slice,wire_length_um,638651
