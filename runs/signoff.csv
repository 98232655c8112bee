name,figure,value
attn_engine,bench_lanes,4
attn_engine,bench_pass_cycles,33124
attn_engine,bench_pass_cycles_fill,33142
attn_engine,cell_area_um2,8171.97
attn_engine,core_area_um2,45780
attn_engine,die_area_um2,296908
attn_engine,excepted_endpoints,856
attn_engine,exceptions,18
attn_engine,hold_slack_ns,0.007462
attn_engine,max_delays_ns,1.25
attn_engine,pass_cycles_8_lanes,16562
attn_engine,period_ns,1.25
attn_engine,power_mw,492.722
attn_engine,setup_slack_ns,0.061187
attn_engine,synth_cells,35089
attn_engine,timed_endpoints,45798
attn_engine,wire_length_um,1.00888e+06
attn_part,bench_lanes,4
attn_part,bench_pass_cycles,33124
attn_part,bench_pass_cycles_fill,33142
attn_part,cell_area_um2,4412.29
attn_part,core_area_um2,29796.1
attn_part,die_area_um2,30716.4
attn_part,excepted_endpoints,0
attn_part,exceptions,2
attn_part,hold_slack_ns,0.008391
attn_part,period_ns,1.25
attn_part,power_mw,60.5929
attn_part,setup_slack_ns,0.027433
attn_part,synth_cells,23993
attn_part,timed_endpoints,26248
attn_part,wire_length_um,252958
