name,figure,value
pincer_cpr,bench_cycles,2165
pincer_cpr,bench_symbols_per_cycle,4
pincer_cpr,cell_area_um2,6771.05
pincer_cpr,core_area_um2,16769.5
pincer_cpr,die_area_um2,17916.5
pincer_cpr,excepted_endpoints,422
pincer_cpr,exceptions,16
pincer_cpr,hold_slack_ns,0.009819
pincer_cpr,max_delays_ns,0.941
pincer_cpr,period_ns,0.941
pincer_cpr,power_mw,159.237
pincer_cpr,setup_slack_ns,0.022941
pincer_cpr,synth_cells,43079
pincer_cpr,timed_endpoints,29099
pincer_cpr,wire_length_um,226806
pincer_cpr_eco,bench_cycles,2165
pincer_cpr_eco,bench_symbols_per_cycle,4
pincer_cpr_eco,cell_area_um2,6972.81
pincer_cpr_eco,core_area_um2,16769.5
pincer_cpr_eco,die_area_um2,17916.5
pincer_cpr_eco,excepted_endpoints,422
pincer_cpr_eco,exceptions,16
pincer_cpr_eco,hold_slack_ns,0.013654
pincer_cpr_eco,max_delays_ns,0.941
pincer_cpr_eco,period_ns,0.941
pincer_cpr_eco,power_mw,160.45
pincer_cpr_eco,setup_slack_ns,0.014228
pincer_cpr_eco,synth_cells,43079
pincer_cpr_eco,timed_endpoints,29099
pincer_cpr_eco,wire_length_um,231596
pincer_cpr_fast,bench_cycles,2167
pincer_cpr_fast,bench_symbols_per_cycle,4
pincer_cpr_fast,cell_area_um2,6971.05
pincer_cpr_fast,core_area_um2,16769.5
pincer_cpr_fast,die_area_um2,17916.5
pincer_cpr_fast,excepted_endpoints,422
pincer_cpr_fast,exceptions,16
pincer_cpr_fast,hold_slack_ns,0.010309
pincer_cpr_fast,max_delays_ns,0.888
pincer_cpr_fast,period_ns,0.888
pincer_cpr_fast,power_mw,169.685
pincer_cpr_fast,setup_slack_ns,0.028342
pincer_cpr_fast,synth_cells,45082
pincer_cpr_fast,timed_endpoints,29099
pincer_cpr_fast,wire_length_um,229743
