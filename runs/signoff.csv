name,figure,value
cem_partition,bench_frame_cycles,256
cem_partition,cell_area_um2,349971
cem_partition,core_area_um2,1.1215e+06
cem_partition,die_area_um2,1.14384e+06
cem_partition,excepted_endpoints,0
cem_partition,exceptions,4
cem_partition,hold_slack_ns,0.13951
cem_partition,period_ns,7.299
cem_partition,power_mw,5.95513
cem_partition,setup_slack_ns,1.03383
cem_partition,synth_cells,17141
cem_partition,timed_endpoints,16668
cem_partition,wire_length_um,1.32217e+06
tektite_cem,aspect_ratio,1.49469
tektite_cem,bench_frame_cycles,256
tektite_cem,cell_area_um2,405798
tektite_cem,core_area_um2,1.30696e+06
tektite_cem,die_area_um2,6.04446e+06
tektite_cem,excepted_endpoints,436
tektite_cem,exceptions,54
tektite_cem,hold_slack_ns,0.134106
tektite_cem,max_delays_ns,5
tektite_cem,period_ns,7.299
tektite_cem,power_mw,42.9392
tektite_cem,setup_slack_ns,1.03414
tektite_cem,synth_cells,11182
tektite_cem,timed_endpoints,21603
tektite_cem,wire_length_um,1.61686e+06
