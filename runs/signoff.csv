name,figure,value
oamaru_tdi,bench_first_estimate_latency,38
oamaru_tdi,bench_group_cycles_per_gate,6
oamaru_tdi,bench_paced_stall_cycles,0
oamaru_tdi,bench_sustained_cycles_per_gate,6.094
oamaru_tdi,cell_area_um2,878984
oamaru_tdi,core_area_um2,3.60273e+06
oamaru_tdi,die_area_um2,3.74432e+06
oamaru_tdi,excepted_endpoints,3486
oamaru_tdi,exceptions,14
oamaru_tdi,hold_slack_ns,0.030749
oamaru_tdi,max_delays_ns,8
oamaru_tdi,period_ns,8.333
oamaru_tdi,power_mw,65.1
oamaru_tdi,setup_slack_ns,0.241824
oamaru_tdi,synth_cells,41592
oamaru_tdi,timed_endpoints,30596
oamaru_tdi,wire_length_um,2.83928e+06
oamaru_tdi_eco125,bench_first_estimate_latency,38
oamaru_tdi_eco125,bench_group_cycles_per_gate,6
oamaru_tdi_eco125,bench_paced_stall_cycles,0
oamaru_tdi_eco125,bench_sustained_cycles_per_gate,6.094
oamaru_tdi_eco125,cell_area_um2,878981
oamaru_tdi_eco125,core_area_um2,3.60273e+06
oamaru_tdi_eco125,die_area_um2,3.74432e+06
oamaru_tdi_eco125,eco_changed_pct,0.00410147
oamaru_tdi_eco125,excepted_endpoints,3486
oamaru_tdi_eco125,exceptions,14
oamaru_tdi_eco125,hold_slack_ns,0.031459
oamaru_tdi_eco125,max_delays_ns,8
oamaru_tdi_eco125,period_ns,8
oamaru_tdi_eco125,power_mw,67.6699
oamaru_tdi_eco125,setup_slack_ns,0.032633
oamaru_tdi_eco125,synth_cells,41592
oamaru_tdi_eco125,timed_endpoints,30596
oamaru_tdi_eco125,wire_length_um,2.84293e+06
oamaru_tdi_keep_power,bench_first_estimate_latency,38
oamaru_tdi_keep_power,bench_group_cycles_per_gate,6
oamaru_tdi_keep_power,bench_paced_stall_cycles,0
oamaru_tdi_keep_power,bench_sustained_cycles_per_gate,6.094
oamaru_tdi_keep_power,cell_area_um2,879735
oamaru_tdi_keep_power,core_area_um2,3.60273e+06
oamaru_tdi_keep_power,die_area_um2,3.74432e+06
oamaru_tdi_keep_power,eco_changed_pct,0.0430654
oamaru_tdi_keep_power,excepted_endpoints,3494
oamaru_tdi_keep_power,exceptions,14
oamaru_tdi_keep_power,hold_slack_ns,0.031381
oamaru_tdi_keep_power,max_delays_ns,8
oamaru_tdi_keep_power,period_ns,8.333
oamaru_tdi_keep_power,power_mw,65.1219
oamaru_tdi_keep_power,setup_slack_ns,0.239711
oamaru_tdi_keep_power,synth_cells,41755
oamaru_tdi_keep_power,timed_endpoints,30624
oamaru_tdi_keep_power,wire_length_um,2.84532e+06
oamaru_tdi_keep_power125,bench_first_estimate_latency,38
oamaru_tdi_keep_power125,bench_group_cycles_per_gate,6
oamaru_tdi_keep_power125,bench_paced_stall_cycles,0
oamaru_tdi_keep_power125,bench_sustained_cycles_per_gate,6.094
oamaru_tdi_keep_power125,cell_area_um2,879547
oamaru_tdi_keep_power125,core_area_um2,3.60273e+06
oamaru_tdi_keep_power125,die_area_um2,3.74432e+06
oamaru_tdi_keep_power125,eco_changed_pct,0.0430654
oamaru_tdi_keep_power125,excepted_endpoints,3494
oamaru_tdi_keep_power125,exceptions,14
oamaru_tdi_keep_power125,hold_slack_ns,0.030811
oamaru_tdi_keep_power125,max_delays_ns,8
oamaru_tdi_keep_power125,period_ns,8
oamaru_tdi_keep_power125,power_mw,67.7044
oamaru_tdi_keep_power125,setup_slack_ns,0.032598
oamaru_tdi_keep_power125,synth_cells,41755
oamaru_tdi_keep_power125,timed_endpoints,30624
oamaru_tdi_keep_power125,wire_length_um,2.84486e+06
