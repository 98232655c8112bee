name,figure,value
attn_engine,bench_lanes,4
attn_engine,bench_pass_cycles,33139
attn_engine,bench_pass_cycles_fill,33156
attn_engine,cell_area_um2,7510.57
attn_engine,core_area_um2,45780
attn_engine,die_area_um2,296908
attn_engine,excepted_endpoints,856
attn_engine,exceptions,18
attn_engine,hold_slack_ns,0.016484
attn_engine,max_delays_ns,1.25
attn_engine,pass_cycles_8_lanes,16569.5
attn_engine,period_ns,1.25
attn_engine,power_mw,493.848
attn_engine,setup_slack_ns,0.031377
attn_engine,synth_cells,35655
attn_engine,timed_endpoints,46098
attn_engine,wire_length_um,999364
attn_engine-eco,bench_lanes,4
attn_engine-eco,bench_pass_cycles,33139
attn_engine-eco,bench_pass_cycles_fill,33156
attn_engine-eco,bench_pass_cycles_fill_workload,33156
attn_engine-eco,bench_pass_cycles_workload,33139
attn_engine-eco,cell_area_um2,7538.87
attn_engine-eco,core_area_um2,45780
attn_engine-eco,die_area_um2,296908
attn_engine-eco,excepted_endpoints,856
attn_engine-eco,exceptions,18
attn_engine-eco,hold_slack_ns,0.012808
attn_engine-eco,max_delays_ns,1.25
attn_engine-eco,pass_cycles_8_lanes,16569.5
attn_engine-eco,period_ns,1.25
attn_engine-eco,power_mw,494.537
attn_engine-eco,setup_slack_ns,0.033032
attn_engine-eco,synth_cells,35655
attn_engine-eco,timed_endpoints,46098
attn_engine-eco,wire_length_um,998356
attn_engine-metal,bench_lanes,4
attn_engine-metal,bench_pass_cycles,33139
attn_engine-metal,bench_pass_cycles_workload,33139
attn_engine-metal,cell_area_um2,7538.87
attn_engine-metal,core_area_um2,45780
attn_engine-metal,die_area_um2,296908
attn_engine-metal,excepted_endpoints,860
attn_engine-metal,exceptions,18
attn_engine-metal,hold_slack_ns,0.012723
attn_engine-metal,max_delays_ns,1.25
attn_engine-metal,pass_cycles_8_lanes,16569.5
attn_engine-metal,period_ns,1.25
attn_engine-metal,power_mw,494.538
attn_engine-metal,setup_slack_ns,0.027546
attn_engine-metal,synth_cells,35278
attn_engine-metal,timed_endpoints,46100
attn_engine-metal,wire_length_um,1.00119e+06
attn_part,bench_lanes,4
attn_part,bench_pass_cycles,33139
attn_part,bench_pass_cycles_fill,33156
attn_part,cell_area_um2,4468.64
attn_part,core_area_um2,29796.1
attn_part,die_area_um2,30716.4
attn_part,excepted_endpoints,0
attn_part,exceptions,2
attn_part,hold_slack_ns,0.010613
attn_part,period_ns,1.25
attn_part,power_mw,60.7109
attn_part,setup_slack_ns,0.040535
attn_part,synth_cells,24069
attn_part,timed_endpoints,26512
attn_part,wire_length_um,254996
attn_part-eco,bench_lanes,4
attn_part-eco,bench_pass_cycles,33139
attn_part-eco,bench_pass_cycles_fill,33156
attn_part-eco,bench_pass_cycles_fill_workload,33156
attn_part-eco,bench_pass_cycles_workload,33139
attn_part-eco,cell_area_um2,4528.69
attn_part-eco,core_area_um2,29796.1
attn_part-eco,die_area_um2,30716.4
attn_part-eco,eco_cell_share_pct,1.58656
attn_part-eco,excepted_endpoints,0
attn_part-eco,exceptions,2
attn_part-eco,hold_slack_ns,0.006664
attn_part-eco,period_ns,1.25
attn_part-eco,power_mw,60.8188
attn_part-eco,setup_slack_ns,0.045023
attn_part-eco,synth_cells,24399
attn_part-eco,timed_endpoints,26856
attn_part-eco,wire_length_um,261672
