name,figure,value
middle_stage,bench_read_latency_cycles,4
middle_stage,bench_workload_window_end_ns,2758.4
middle_stage,bench_workload_window_start_ns,69.5
middle_stage,bench_write_cells_per_cycle,16
middle_stage,bench_write_latency_cycles,10
middle_stage,cell_area_um2,2748.26
middle_stage,core_area_um2,5341.88
middle_stage,die_area_um2,5341.88
middle_stage,excepted_endpoints,0
middle_stage,exceptions,2
middle_stage,hold_slack_ns,0.005281
middle_stage,period_ns,0.909
middle_stage,power_mw,23.5358
middle_stage,setup_slack_ns,0.002154
middle_stage,synth_cells,9009
middle_stage,timed_endpoints,22412
middle_stage,wire_length_um,226901
port_group,bench_read_latency_cycles,4
port_group,bench_workload_window_end_ns,2758.4
port_group,bench_workload_window_start_ns,69.5
port_group,bench_write_cells_per_cycle,16
port_group,bench_write_latency_cycles,10
port_group,cell_area_um2,4413.15
port_group,core_area_um2,32245.6
port_group,die_area_um2,32245.6
port_group,excepted_endpoints,0
port_group,exceptions,2
port_group,hold_slack_ns,0.004478
port_group,period_ns,0.909
port_group,power_mw,86.3935
port_group,setup_slack_ns,0.007046
port_group,synth_cells,21817
port_group,timed_endpoints,29248
port_group,wire_length_um,401605
xbar,bench_read_latency_cycles,4
xbar,bench_workload_window_end_ns,2758.4
xbar,bench_workload_window_start_ns,69.5
xbar,bench_write_cells_per_cycle,16
xbar,bench_write_latency_cycles,10
xbar,cell_area_um2,5065.7
xbar,core_area_um2,174014
xbar,die_area_um2,174049
xbar,excepted_endpoints,10
xbar,exceptions,3
xbar,hold_slack_ns,0.010886
xbar,period_ns,0.909
xbar,power_mw,391.978
xbar,setup_slack_ns,0.007047
xbar,synth_cells,26074
xbar,timed_endpoints,48524
xbar,wire_length_um,437912
