name,figure,value
hyrrokkin_lz,bench_cycles_per_position,13.14
hyrrokkin_lz,cell_area_um2,8962.92
hyrrokkin_lz,core_area_um2,65085.1
hyrrokkin_lz,die_area_um2,67371.3
hyrrokkin_lz,excepted_endpoints,437
hyrrokkin_lz,exceptions,15
hyrrokkin_lz,hold_slack_ns,0.008987
hyrrokkin_lz,max_delays_ns,1
hyrrokkin_lz,period_ns,1
hyrrokkin_lz,power_mw,61.4758
hyrrokkin_lz,setup_slack_ns,0.068605
hyrrokkin_lz,synth_cells,45949
hyrrokkin_lz,timed_endpoints,51467
hyrrokkin_lz,wire_length_um,590990
hyrrokkin_lz_eco,bench_cycles_per_position,13.14
hyrrokkin_lz_eco,cell_area_um2,8962.92
hyrrokkin_lz_eco,core_area_um2,65085.1
hyrrokkin_lz_eco,die_area_um2,67371.3
hyrrokkin_lz_eco,excepted_endpoints,437
hyrrokkin_lz_eco,exceptions,15
hyrrokkin_lz_eco,hold_slack_ns,0.008968
hyrrokkin_lz_eco,max_delays_ns,1
hyrrokkin_lz_eco,period_ns,1
hyrrokkin_lz_eco,power_mw,61.4772
hyrrokkin_lz_eco,setup_slack_ns,0.071943
hyrrokkin_lz_eco,synth_cells,45849
hyrrokkin_lz_eco,timed_endpoints,51467
hyrrokkin_lz_eco,wire_length_um,592475
