name,figure,value
vtx_part,cell_area_um2,5845.28
vtx_part,core_area_um2,13487.3
vtx_part,die_area_um2,14213.3
vtx_part,excepted_endpoints,0
vtx_part,exceptions,2
vtx_part,hold_slack_ns,0.004246
vtx_part,period_ns,0.892857
vtx_part,power_mw,55.6871
vtx_part,setup_slack_ns,0.042412
vtx_part,synth_cells,31802
vtx_part,timed_endpoints,31618
vtx_part,wire_length_um,145786
vtx_top,bench_cycles_per_crossing,28
vtx_top,bench_result_offset_cycles,252
vtx_top,cell_area_um2,1869.9
vtx_top,core_area_um2,141256
vtx_top,die_area_um2,148321
vtx_top,excepted_endpoints,164
vtx_top,exceptions,16
vtx_top,hold_slack_ns,0.018452
vtx_top,max_delays_ns,30.8929
vtx_top,period_ns,0.892857
vtx_top,power_mw,452.233
vtx_top,setup_slack_ns,0.090668
vtx_top,synth_cells,6962
vtx_top,timed_endpoints,12552
vtx_top,wire_length_um,185815
