name,figure,value
vtx_part,cell_area_um2,5863.26
vtx_part,core_area_um2,14304.7
vtx_part,die_area_um2,15049.4
vtx_part,excepted_endpoints,0
vtx_part,exceptions,2
vtx_part,hold_slack_ns,0.00515
vtx_part,period_ns,0.892857
vtx_part,power_mw,55.7769
vtx_part,setup_slack_ns,0.01605
vtx_part,synth_cells,31984
vtx_part,timed_endpoints,31274
vtx_part,wire_length_um,149103
