name,figure,value
tdu,bench_branches_per_kcycle,6406
tdu,bench_remote_fetch_cycles,10
tdu,cell_area_um2,12088.1
tdu,core_area_um2,213516
tdu,die_area_um2,248112
tdu,excepted_endpoints,570
tdu,exceptions,14
tdu,hold_slack_ns,0.013135
tdu,max_delays_ns,16.6334
tdu,period_ns,1.0667
tdu,power_mw,273.906
tdu,setup_slack_ns,0.032817
tdu,synth_cells,47419
tdu,timed_endpoints,77664
tdu,wire_length_um,1.8908e+06
tdu_eco,bench_branches_per_kcycle,6406
tdu_eco,bench_remote_fetch_cycles,10
tdu_eco,cell_area_um2,12088
tdu_eco,core_area_um2,213516
tdu_eco,die_area_um2,248112
tdu_eco,eco_changed_pct,0.0349013
tdu_eco,excepted_endpoints,570
tdu_eco,exceptions,14
tdu_eco,hold_slack_ns,0.013131
tdu_eco,max_delays_ns,16.5646
tdu_eco,period_ns,1.0323
tdu_eco,power_mw,279.691
tdu_eco,setup_slack_ns,0.028125
tdu_eco,synth_cells,47419
tdu_eco,timed_endpoints,77664
tdu_eco,wire_length_um,1.8908e+06
tdu_tile,bench_branches_per_kcycle,6406
tdu_tile,bench_remote_fetch_cycles,10
tdu_tile,cell_area_um2,5431.49
tdu_tile,core_area_um2,19140.2
tdu_tile,die_area_um2,19470.3
tdu_tile,excepted_endpoints,0
tdu_tile,exceptions,4
tdu_tile,hold_slack_ns,0.012749
tdu_tile,period_ns,1.0667
tdu_tile,power_mw,33.1201
tdu_tile,setup_slack_ns,0.03046
tdu_tile,synth_cells,27234
tdu_tile,timed_endpoints,32290
tdu_tile,wire_length_um,317981
tdu_tile_eco,bench_branches_per_kcycle,6406
tdu_tile_eco,bench_remote_fetch_cycles,10
tdu_tile_eco,cell_area_um2,5432.03
tdu_tile_eco,core_area_um2,19140.2
tdu_tile_eco,die_area_um2,19470.3
tdu_tile_eco,eco_changed_pct,0.444129
tdu_tile_eco,excepted_endpoints,0
tdu_tile_eco,exceptions,4
tdu_tile_eco,hold_slack_ns,0.012749
tdu_tile_eco,period_ns,1.0323
tdu_tile_eco,power_mw,33.8113
tdu_tile_eco,setup_slack_ns,0.0203
tdu_tile_eco,synth_cells,27234
tdu_tile_eco,timed_endpoints,32290
tdu_tile_eco,wire_length_um,317995
