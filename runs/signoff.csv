name,figure,value
shp,bench_latency_cycles,11
shp,bench_line_cycles,1920
shp,bench_output_first_ns,4433
shp,bench_output_last_ns,19792
shp,cell_area_um2,7139.59
shp,core_area_um2,32455.8
shp,die_area_um2,34099.9
shp,excepted_endpoints,7378
shp,exceptions,13
shp,hold_slack_ns,0.007155
shp,max_delays_ns,1
shp,period_ns,1
shp,power_mw,65.6339
shp,setup_slack_ns,0.010145
shp,synth_cells,44032
shp,timed_endpoints,31430
shp,wire_length_um,355558
