name,figure,value
attn_part,bench_lanes,4
attn_part,bench_pass_cycles,33124
attn_part,bench_pass_cycles_fill,33142
attn_part,cell_area_um2,4508.78
attn_part,core_area_um2,29796.1
attn_part,die_area_um2,30716.4
attn_part,excepted_endpoints,0
attn_part,exceptions,2
attn_part,hold_slack_ns,0.00736
attn_part,period_ns,1.25
attn_part,power_mw,60.5438
attn_part,setup_slack_ns,0.050466
attn_part,synth_cells,23993
attn_part,timed_endpoints,26248
attn_part,wire_length_um,254287
