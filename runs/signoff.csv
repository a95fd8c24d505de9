name,figure,value
honeyguide_rch,bench_frame_cycles,128
honeyguide_rch,cell_area_um2,645917
honeyguide_rch,core_area_um2,4.42124e+06
honeyguide_rch,die_area_um2,4.51247e+06
honeyguide_rch,excepted_endpoints,2862
honeyguide_rch,exceptions,16
honeyguide_rch,hold_slack_ns,0.040289
honeyguide_rch,max_delays_ns,68.207
honeyguide_rch,period_ns,12.207
honeyguide_rch,power_mw,113.58
honeyguide_rch,setup_slack_ns,1.81397
honeyguide_rch,synth_cells,62348
honeyguide_rch,timed_endpoints,42836
honeyguide_rch,wire_length_um,2.85314e+06
honeyguide_rch_eco,bench_frame_cycles,128
honeyguide_rch_eco,cell_area_um2,732762
honeyguide_rch_eco,core_area_um2,4.42124e+06
honeyguide_rch_eco,die_area_um2,4.51247e+06
honeyguide_rch_eco,eco_cell_changes,112
honeyguide_rch_eco,excepted_endpoints,2880
honeyguide_rch_eco,exceptions,16
honeyguide_rch_eco,hold_slack_ns,0.05215
honeyguide_rch_eco,max_delays_ns,68.207
honeyguide_rch_eco,period_ns,12.207
honeyguide_rch_eco,power_mw,123.805
honeyguide_rch_eco,setup_slack_ns,2.08891
honeyguide_rch_eco,synth_cells,63208
honeyguide_rch_eco,timed_endpoints,45294
honeyguide_rch_eco,wire_length_um,2.9904e+06
