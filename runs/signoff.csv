name,figure,value
mdd_cluster,bench_backlog_cycles,21.34
mdd_cluster,bench_cycles,7479
mdd_cluster,bench_engines,3
mdd_cluster,bench_message_cycles,8
mdd_cluster,cell_area_um2,6089.66
mdd_cluster,core_area_um2,297200
mdd_cluster,die_area_um2,299560
mdd_cluster,excepted_endpoints,1132
mdd_cluster,exceptions,21
mdd_cluster,hold_slack_ns,0.007654
mdd_cluster,max_delays_ns,13.4133
mdd_cluster,period_ns,0.853333
mdd_cluster,power_mw,647.2
mdd_cluster,setup_slack_ns,0.001475
mdd_cluster,synth_cells,16702
mdd_cluster,timed_endpoints,39512
mdd_cluster,wire_length_um,927271
mdd_cluster_rev_b,bench_backlog_cycles,21.34
mdd_cluster_rev_b,bench_cycles,7479
mdd_cluster_rev_b,bench_engines,3
mdd_cluster_rev_b,bench_message_cycles,8
mdd_cluster_rev_b,cell_area_um2,6089.66
mdd_cluster_rev_b,core_area_um2,297200
mdd_cluster_rev_b,die_area_um2,299560
mdd_cluster_rev_b,excepted_endpoints,1132
mdd_cluster_rev_b,exceptions,21
mdd_cluster_rev_b,hold_slack_ns,0.007654
mdd_cluster_rev_b,max_delays_ns,13.4133
mdd_cluster_rev_b,period_ns,0.853333
mdd_cluster_rev_b,power_mw,647.1
mdd_cluster_rev_b,setup_slack_ns,0.001482
mdd_cluster_rev_b,synth_cells,16702
mdd_cluster_rev_b,timed_endpoints,39512
mdd_cluster_rev_b,wire_length_um,927271
mdd_decoder,bench_backlog_cycles,21.34
mdd_decoder,bench_cycles,7479
mdd_decoder,bench_engines,3
mdd_decoder,bench_message_cycles,8
mdd_decoder,cell_area_um2,13685.1
mdd_decoder,core_area_um2,30583.6
mdd_decoder,die_area_um2,31407.1
mdd_decoder,engine_cycles_per_message,24
mdd_decoder,excepted_endpoints,7273
mdd_decoder,exceptions,23
mdd_decoder,hold_slack_ns,0.006308
mdd_decoder,max_delays_ns,13.4133
mdd_decoder,period_ns,0.853333
mdd_decoder,power_mw,79.7181
mdd_decoder,setup_slack_ns,0.043691
mdd_decoder,synth_cells,71689
mdd_decoder,timed_endpoints,71760
mdd_decoder,wire_length_um,653931
mdd_decoder_rev_b,bench_backlog_cycles,21.34
mdd_decoder_rev_b,bench_cycles,7479
mdd_decoder_rev_b,bench_engines,3
mdd_decoder_rev_b,bench_message_cycles,8
mdd_decoder_rev_b,cell_area_um2,13681.2
mdd_decoder_rev_b,core_area_um2,30583.6
mdd_decoder_rev_b,die_area_um2,31407.1
mdd_decoder_rev_b,engine_cycles_per_message,24
mdd_decoder_rev_b,excepted_endpoints,7241
mdd_decoder_rev_b,exceptions,23
mdd_decoder_rev_b,hold_slack_ns,0.006308
mdd_decoder_rev_b,max_delays_ns,13.4133
mdd_decoder_rev_b,period_ns,0.853333
mdd_decoder_rev_b,power_mw,79.7055
mdd_decoder_rev_b,setup_slack_ns,0.043686
mdd_decoder_rev_b,synth_cells,71015
mdd_decoder_rev_b,timed_endpoints,71728
mdd_decoder_rev_b,wire_length_um,654275
