name,figure,value
shp,bench_latency_cycles,11
shp,bench_line_cycles,1920
shp,bench_output_first_ns,4433
shp,bench_output_last_ns,19792
shp,cell_area_um2,7141.15
shp,core_area_um2,32455.8
shp,die_area_um2,34099.9
shp,excepted_endpoints,1496
shp,exceptions,14
shp,hold_slack_ns,0.006664
shp,max_delays_ns,1
shp,period_ns,1
shp,power_mw,65.6862
shp,setup_slack_ns,0.010703
shp,synth_cells,44032
shp,timed_endpoints,25548
shp,wire_length_um,355077
