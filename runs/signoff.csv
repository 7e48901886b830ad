name,figure,value
pdu_slice,bench_cycles,8000
pdu_slice,bench_full_end_ns,11221
pdu_slice,bench_full_start_ns,5549
pdu_slice,bench_idle_end_ns,4982
pdu_slice,bench_idle_start_ns,3918
pdu_slice,bench_line_rate_pct,100
pdu_slice,cell_area_um2,13725.3
pdu_slice,core_area_um2,18799.1
pdu_slice,die_area_um2,18891.5
pdu_slice,excepted_endpoints,968
pdu_slice,exceptions,14
pdu_slice,hold_slack_ns,-0.00181
pdu_slice,max_delays_ns,1.0635
pdu_slice,period_ns,0.709
pdu_slice,power_mw,18.3468
pdu_slice,setup_slack_ns,0.005704
pdu_slice,synth_cells,75224
pdu_slice,timed_endpoints,76790
pdu_slice,wire_length_um,616665
