name,figure,value
psync,bench_holdover_dac_walk,0
psync,bench_pass_cycles,4145
psync,bench_virus_cycles,40000
psync,bench_virus_end_ns,1.21132e+06
psync,bench_virus_start_ns,872239
psync,cell_area_um2,923448
psync,core_area_um2,2.85485e+06
psync,die_area_um2,5.7121e+06
psync,excepted_endpoints,29836
psync,exceptions,27
psync,hold_slack_ns,0.04525
psync,max_delays_ns,38.477
psync,multicycles,17
psync,period_ns,8.477
psync,power_mw,70.1718
psync,setup_slack_ns,0.327915
psync,synth_cells,96229
psync,timed_endpoints,93907
psync,wire_length_um,3.0617e+06
psync-holdover,bench_holdover_dac_walk,0
psync-holdover,bench_pass_cycles,4145
psync-holdover,bench_virus_cycles,40000
psync-holdover,bench_virus_end_ns,1.21132e+06
psync-holdover,bench_virus_start_ns,872239
psync-holdover,cell_area_um2,895232
psync-holdover,core_area_um2,2.85485e+06
psync-holdover,die_area_um2,5.7121e+06
psync-holdover,excepted_endpoints,29576
psync-holdover,exceptions,28
psync-holdover,hold_slack_ns,0.067564
psync-holdover,max_delays_ns,38.477
psync-holdover,multicycles,17
psync-holdover,period_ns,8.477
psync-holdover,power_mw,66.3194
psync-holdover,setup_slack_ns,0.502459
psync-holdover,synth_cells,95306
psync-holdover,timed_endpoints,85926
psync-holdover,wire_length_um,2.85249e+06
