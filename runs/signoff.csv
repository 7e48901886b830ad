name,figure,value
pdu_slice,bench_cycles,3000
pdu_slice,bench_full_end_ns,7066
pdu_slice,bench_full_start_ns,4939
pdu_slice,bench_idle_end_ns,4656
pdu_slice,bench_idle_start_ns,3592
pdu_slice,bench_line_rate_pct,100
pdu_slice,bench_small_control_rate_pct,67
pdu_slice,bench_small_data_rate_pct,90
pdu_slice,cell_area_um2,14755.3
pdu_slice,core_area_um2,19653.6
pdu_slice,die_area_um2,19750.2
pdu_slice,excepted_endpoints,1022
pdu_slice,exceptions,14
pdu_slice,hold_slack_ns,0.005377
pdu_slice,max_delays_ns,1.0635
pdu_slice,period_ns,0.709
pdu_slice,power_mw,17.9943
pdu_slice,setup_slack_ns,0.003073
pdu_slice,synth_cells,80908
pdu_slice,timed_endpoints,82316
pdu_slice,wire_length_um,659535
