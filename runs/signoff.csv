name,figure,value
chinook_acq,bench_bist_cycles,10244
chinook_acq,bench_record_latency_cycles,42
chinook_acq,bench_window_interval_cycles,16
chinook_acq,synth_cells,18618
fit_engine,bench_iteration_cycles,8
fit_engine,cell_area_um2,265296
fit_engine,core_area_um2,381024
fit_engine,die_area_um2,396900
fit_engine,excepted_endpoints,0
fit_engine,exceptions,3
fit_engine,hold_slack_ns,0.109244
fit_engine,period_ns,8.5106
fit_engine,power_mw,11.7138
fit_engine,setup_slack_ns,0.39946
fit_engine,synth_cells,19745
fit_engine,timed_endpoints,8342
fit_engine,wire_length_um,1.02394e+06
