name,figure,value
cem_partition,bench_frame_cycles,256
cem_partition,cell_area_um2,336357
cem_partition,core_area_um2,1.1215e+06
cem_partition,die_area_um2,1.14384e+06
cem_partition,excepted_endpoints,0
cem_partition,exceptions,4
cem_partition,hold_slack_ns,0.123832
cem_partition,period_ns,7.299
cem_partition,power_mw,5.8583
cem_partition,setup_slack_ns,1.06384
cem_partition,synth_cells,17122
cem_partition,timed_endpoints,16668
cem_partition,wire_length_um,1.2698e+06
