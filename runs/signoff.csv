name,figure,value
hyrrokkin_lz,bench_cycles_per_position,13.14
hyrrokkin_lz,cell_area_um2,8979.6
hyrrokkin_lz,core_area_um2,65085.1
hyrrokkin_lz,die_area_um2,67371.3
hyrrokkin_lz,excepted_endpoints,437
hyrrokkin_lz,exceptions,15
hyrrokkin_lz,hold_slack_ns,0.0055
hyrrokkin_lz,max_delays_ns,1
hyrrokkin_lz,period_ns,1
hyrrokkin_lz,power_mw,29.1144
hyrrokkin_lz,setup_slack_ns,0.068585
hyrrokkin_lz,synth_cells,46242
hyrrokkin_lz,timed_endpoints,51493
hyrrokkin_lz,wire_length_um,609018
