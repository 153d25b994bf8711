name,figure,value
hyrrokkin_lz,bench_cycles_per_position,13.17
hyrrokkin_lz,cell_area_um2,6865.18
hyrrokkin_lz,core_area_um2,61307.9
hyrrokkin_lz,die_area_um2,63527.3
hyrrokkin_lz,excepted_endpoints,335
hyrrokkin_lz,exceptions,13
hyrrokkin_lz,hold_slack_ns,0.002774
hyrrokkin_lz,max_delays_ns,1.111
hyrrokkin_lz,period_ns,1.111
hyrrokkin_lz,power_mw,56.4892
hyrrokkin_lz,setup_slack_ns,0.154325
hyrrokkin_lz,synth_cells,33000
hyrrokkin_lz,timed_endpoints,44542
hyrrokkin_lz,wire_length_um,439572
