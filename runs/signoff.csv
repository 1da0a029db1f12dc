name,figure,value
middle_stage,bench_read_latency_cycles,4
middle_stage,bench_workload_window_end_ns,2758.4
middle_stage,bench_workload_window_start_ns,69.5
middle_stage,bench_write_cells_per_cycle,16
middle_stage,bench_write_latency_cycles,10
middle_stage,cell_area_um2,2709.94
middle_stage,cells_power_mw,22.9283
middle_stage,core_area_um2,5341.88
middle_stage,die_area_um2,5341.88
middle_stage,excepted_endpoints,0
middle_stage,exceptions,2
middle_stage,hold_slack_ns,0.006697
middle_stage,period_ns,0.909
middle_stage,power_mw,22.9283
middle_stage,setup_slack_ns,0.008966
middle_stage,synth_cells,9013
middle_stage,timed_endpoints,22430
middle_stage,wire_length_um,223653
port_group,bench_read_latency_cycles,4
port_group,bench_workload_window_end_ns,2758.4
port_group,bench_workload_window_start_ns,69.5
port_group,bench_write_cells_per_cycle,16
port_group,bench_write_latency_cycles,10
port_group,cell_area_um2,4496.11
port_group,cells_power_mw,29.2641
port_group,core_area_um2,32245.6
port_group,die_area_um2,32245.6
port_group,excepted_endpoints,0
port_group,exceptions,2
port_group,hold_slack_ns,0.007422
port_group,period_ns,0.909
port_group,power_mw,86.0795
port_group,setup_slack_ns,0.006503
port_group,synth_cells,22106
port_group,timed_endpoints,29438
port_group,wire_length_um,403411
port_group_trial,bench_read_latency_cycles,4
port_group_trial,bench_workload_window_end_ns,2758.4
port_group_trial,bench_workload_window_start_ns,69.5
port_group_trial,bench_write_cells_per_cycle,16
port_group_trial,bench_write_latency_cycles,10
port_group_trial,cell_area_um2,4496.11
port_group_trial,core_area_um2,32245.6
port_group_trial,die_area_um2,32245.6
port_group_trial,excepted_endpoints,0
port_group_trial,exceptions,2
port_group_trial,hold_slack_ns,0.007199
port_group_trial,period_ns,0.909
port_group_trial,power_mw,86.1144
port_group_trial,setup_slack_ns,0.005149
port_group_trial,synth_cells,22082
port_group_trial,timed_endpoints,29438
port_group_trial,wire_length_um,405307
port_group_trial_flop,bench_read_latency_cycles,4
port_group_trial_flop,bench_workload_window_end_ns,2758.4
port_group_trial_flop,bench_workload_window_start_ns,69.5
port_group_trial_flop,bench_write_cells_per_cycle,16
port_group_trial_flop,bench_write_latency_cycles,10
port_group_trial_flop,cell_area_um2,4496.11
port_group_trial_flop,core_area_um2,32245.6
port_group_trial_flop,die_area_um2,32245.6
port_group_trial_flop,excepted_endpoints,0
port_group_trial_flop,exceptions,2
port_group_trial_flop,hold_slack_ns,0.007281
port_group_trial_flop,period_ns,0.909
port_group_trial_flop,power_mw,86.1163
port_group_trial_flop,setup_slack_ns,0.006552
port_group_trial_flop,synth_cells,21584
port_group_trial_flop,timed_endpoints,29454
port_group_trial_flop,wire_length_um,405941
port_group_trial_port,bench_read_latency_cycles,4
port_group_trial_port,bench_workload_window_end_ns,2758.4
port_group_trial_port,bench_workload_window_start_ns,69.5
port_group_trial_port,bench_write_cells_per_cycle,16
port_group_trial_port,bench_write_latency_cycles,10
port_group_trial_port,cell_area_um2,4496.11
port_group_trial_port,core_area_um2,32245.6
port_group_trial_port,die_area_um2,32245.6
port_group_trial_port,excepted_endpoints,0
port_group_trial_port,exceptions,2
port_group_trial_port,hold_slack_ns,0.005649
port_group_trial_port,period_ns,0.909
port_group_trial_port,power_mw,86.0895
port_group_trial_port,setup_slack_ns,0.006292
port_group_trial_port,synth_cells,21683
port_group_trial_port,timed_endpoints,29440
port_group_trial_port,wire_length_um,403740
xbar,bench_read_latency_cycles,4
xbar,bench_workload_window_end_ns,2758.4
xbar,bench_workload_window_start_ns,69.5
xbar,bench_write_cells_per_cycle,16
xbar,bench_write_latency_cycles,10
xbar,cell_area_um2,4537.79
xbar,cells_power_mw,18.7039
xbar,core_area_um2,174014
xbar,die_area_um2,174049
xbar,excepted_endpoints,10
xbar,exceptions,3
xbar,hold_slack_ns,0.010592
xbar,period_ns,0.909
xbar,power_mw,385.948
xbar,setup_slack_ns,0.056893
xbar,synth_cells,17718
xbar,timed_endpoints,49774
xbar,wire_length_um,421560
