name,figure,value
kaval_smj,bench_cycles,1117
kaval_smj,bench_pipe_keys_per_cycle,8
kaval_smj,bench_refill_latency_cycles,4
kaval_smj,cell_area_um2,7065.32
kaval_smj,core_area_um2,282502
kaval_smj,die_area_um2,292337
kaval_smj,excepted_endpoints,99
kaval_smj,exceptions,8
kaval_smj,hold_slack_ns,0.012096
kaval_smj,max_delays_ns,1
kaval_smj,period_ns,0.909
kaval_smj,power_mw,1085.89
kaval_smj,setup_slack_ns,0.045668
kaval_smj,synth_cells,27380
kaval_smj,timed_endpoints,50205
kaval_smj,wire_length_um,1.22869e+06
smj_pipe,bench_cycles,1117
smj_pipe,bench_pipe_keys_per_cycle,8
smj_pipe,bench_refill_latency_cycles,4
smj_pipe,cell_area_um2,9521.83
smj_pipe,core_area_um2,20632.4
smj_pipe,die_area_um2,21892.2
smj_pipe,excepted_endpoints,0
smj_pipe,exceptions,1
smj_pipe,hold_slack_ns,0.007607
smj_pipe,period_ns,0.909
smj_pipe,power_mw,257.377
smj_pipe,setup_slack_ns,0.073982
smj_pipe,synth_cells,48040
smj_pipe,timed_endpoints,75594
smj_pipe,wire_length_um,469775
