name,figure,value
psync,bench_pass_cycles,4146
psync,bench_virus_end_ns,1.21132e+06
psync,bench_virus_start_ns,872238
psync,cell_area_um2,892135
psync,core_area_um2,2.85485e+06
psync,die_area_um2,5.7121e+06
psync,excepted_endpoints,29552
psync,exceptions,28
psync,hold_slack_ns,0.06731
psync,max_delays_ns,38.477
psync,multicycles,17
psync,period_ns,8.477
psync,power_mw,65.9332
psync,setup_slack_ns,0.295684
psync,synth_cells,95129
psync,timed_endpoints,85914
psync,wire_length_um,2.82327e+06
