name,figure,value
vmac,aspect_ratio,5.95419
vmac,bench_macs_per_cycle,4
vmac,bench_readout_latency_cycles,18
vmac,bench_results_per_cycle,1
vmac,cell_area_um2,1266.58
vmac,core_area_um2,70205.7
vmac,die_area_um2,70710.6
vmac,excepted_endpoints,456
vmac,exceptions,11
vmac,hold_slack_ns,0.00881
vmac,max_delays_ns,3
vmac,period_ns,1.01725
vmac,power_mw,151.234
vmac,setup_slack_ns,0.016496
vmac,synth_cells,7233
vmac,timed_endpoints,8880
vmac,wire_length_um,112023
vmac-blank_samples,aspect_ratio,5.95419
vmac-blank_samples,bench_blanked_macs_per_cycle,4
vmac-blank_samples,bench_macs_per_cycle,4
vmac-blank_samples,bench_readout_latency_cycles,18
vmac-blank_samples,bench_results_per_cycle,1
vmac-blank_samples,cell_area_um2,1273.67
vmac-blank_samples,core_area_um2,70205.7
vmac-blank_samples,die_area_um2,70710.6
vmac-blank_samples,excepted_endpoints,456
vmac-blank_samples,exceptions,11
vmac-blank_samples,hold_slack_ns,0.00854
vmac-blank_samples,max_delays_ns,3
vmac-blank_samples,period_ns,1.01725
vmac-blank_samples,power_mw,151.257
vmac-blank_samples,setup_slack_ns,0.016245
vmac-blank_samples,synth_cells,7212
vmac-blank_samples,timed_endpoints,8916
vmac-blank_samples,wire_length_um,112978
vmac-guard_overflow,aspect_ratio,5.95419
vmac-guard_overflow,bench_blanked_macs_per_cycle,4
vmac-guard_overflow,bench_macs_per_cycle,4
vmac-guard_overflow,bench_readout_latency_cycles,18
vmac-guard_overflow,bench_results_per_cycle,1
vmac-guard_overflow,cell_area_um2,1285.81
vmac-guard_overflow,core_area_um2,70205.7
vmac-guard_overflow,die_area_um2,70710.6
vmac-guard_overflow,excepted_endpoints,472
vmac-guard_overflow,exceptions,11
vmac-guard_overflow,hold_slack_ns,0.007013
vmac-guard_overflow,max_delays_ns,3
vmac-guard_overflow,period_ns,1.01725
vmac-guard_overflow,power_mw,151.374
vmac-guard_overflow,setup_slack_ns,0.015604
vmac-guard_overflow,synth_cells,7207
vmac-guard_overflow,timed_endpoints,8988
vmac-guard_overflow,wire_length_um,116932
vmac-nop_opcode,aspect_ratio,5.95419
vmac-nop_opcode,bench_blanked_macs_per_cycle,4
vmac-nop_opcode,bench_macs_per_cycle,4
vmac-nop_opcode,bench_readout_latency_cycles,18
vmac-nop_opcode,bench_results_per_cycle,1
vmac-nop_opcode,cell_area_um2,1285.81
vmac-nop_opcode,core_area_um2,70205.7
vmac-nop_opcode,die_area_um2,70710.6
vmac-nop_opcode,excepted_endpoints,472
vmac-nop_opcode,exceptions,11
vmac-nop_opcode,hold_slack_ns,0.007013
vmac-nop_opcode,max_delays_ns,3
vmac-nop_opcode,period_ns,1.01725
vmac-nop_opcode,power_mw,151.376
vmac-nop_opcode,setup_slack_ns,0.01085
vmac-nop_opcode,synth_cells,7154
vmac-nop_opcode,timed_endpoints,8990
vmac-nop_opcode,wire_length_um,117007
vmac_lane,bench_macs_per_cycle,4
vmac_lane,bench_readout_latency_cycles,18
vmac_lane,bench_results_per_cycle,1
vmac_lane,cell_area_um2,4095.48
vmac_lane,core_area_um2,12007.2
vmac_lane,die_area_um2,12117.5
vmac_lane,excepted_endpoints,0
vmac_lane,exceptions,2
vmac_lane,hold_slack_ns,0.007313
vmac_lane,period_ns,1.01725
vmac_lane,power_mw,32.6306
vmac_lane,setup_slack_ns,0.021975
vmac_lane,synth_cells,25539
vmac_lane,timed_endpoints,20472
vmac_lane,wire_length_um,217455
vmac_lane-guard_overflow,bench_blanked_macs_per_cycle,4
vmac_lane-guard_overflow,bench_macs_per_cycle,4
vmac_lane-guard_overflow,bench_readout_latency_cycles,18
vmac_lane-guard_overflow,bench_results_per_cycle,1
vmac_lane-guard_overflow,cell_area_um2,4100.36
vmac_lane-guard_overflow,core_area_um2,12007.2
vmac_lane-guard_overflow,die_area_um2,12117.5
vmac_lane-guard_overflow,excepted_endpoints,0
vmac_lane-guard_overflow,exceptions,2
vmac_lane-guard_overflow,hold_slack_ns,0.007309
vmac_lane-guard_overflow,period_ns,1.01725
vmac_lane-guard_overflow,power_mw,32.6505
vmac_lane-guard_overflow,setup_slack_ns,0.021856
vmac_lane-guard_overflow,synth_cells,25577
vmac_lane-guard_overflow,timed_endpoints,20506
vmac_lane-guard_overflow,wire_length_um,217917
vmac_readout,bench_macs_per_cycle,4
vmac_readout,bench_readout_latency_cycles,18
vmac_readout,bench_results_per_cycle,1
vmac_readout,cell_area_um2,3068.29
vmac_readout,core_area_um2,6462.32
vmac_readout,die_area_um2,6540.24
vmac_readout,excepted_endpoints,0
vmac_readout,exceptions,1
vmac_readout,hold_slack_ns,0.005028
vmac_readout,period_ns,1.01725
vmac_readout,power_mw,16.5541
vmac_readout,setup_slack_ns,0.038569
vmac_readout,synth_cells,19646
vmac_readout,timed_endpoints,15204
vmac_readout,wire_length_um,92394.7
