name,figure,value
wdp,bench_drain_bursts_per_cycle,0.5
wdp,bench_ingress_bursts_per_cycle,1
wdp,bench_mixed_ingress_bursts_per_cycle,0.883
wdp,bench_read_latency_cycles,5
wdp,bench_write_latency_cycles,5
wdp,cell_area_um2,9321.24
wdp,cell_power_mw,19.1611
wdp,core_area_um2,31337.5
wdp,die_area_um2,32131.9
wdp,excepted_endpoints,0
wdp,exceptions,2
wdp,hold_slack_ns,0.009805
wdp,period_ns,0.833
wdp,power_mw,145.976
wdp,setup_slack_ns,0.025693
wdp,synth_cells,52201
wdp,timed_endpoints,64282
wdp,wire_length_um,568868
wdp-compact,bench_drain_bursts_per_cycle,0.5
wdp-compact,bench_ingress_bursts_per_cycle,1
wdp-compact,bench_mixed_ingress_bursts_per_cycle,0.883
wdp-compact,bench_read_latency_cycles,5
wdp-compact,bench_write_latency_cycles,5
wdp-compact,cell_area_um2,9311.74
wdp-compact,cell_power_mw,19.5721
wdp-compact,core_area_um2,25871.4
wdp-compact,die_area_um2,26579.7
wdp-compact,excepted_endpoints,0
wdp-compact,exceptions,2
wdp-compact,hold_slack_ns,0.011133
wdp-compact,period_ns,0.833
wdp-compact,power_mw,146.372
wdp-compact,setup_slack_ns,0.024899
wdp-compact,synth_cells,52201
wdp-compact,timed_endpoints,64282
wdp-compact,wire_length_um,561840
wdp-eco,bench_drain_bursts_per_cycle,0.5
wdp-eco,bench_ingress_bursts_per_cycle,1
wdp-eco,bench_mixed_ingress_bursts_per_cycle,0.883
wdp-eco,bench_read_latency_cycles,5
wdp-eco,bench_write_latency_cycles,5
wdp-eco,cell_area_um2,9838.42
wdp-eco,core_area_um2,31337.5
wdp-eco,die_area_um2,32131.9
wdp-eco,excepted_endpoints,0
wdp-eco,exceptions,2
wdp-eco,hold_slack_ns,0.009843
wdp-eco,period_ns,0.937
wdp-eco,power_mw,217.477
wdp-eco,setup_slack_ns,0.054189
wdp-eco,synth_cells,47354
wdp-eco,timed_endpoints,64058
wdp-eco,wire_length_um,581312
wdp-metal-eco,bench_drain_bursts_per_cycle,0.5
wdp-metal-eco,bench_ingress_bursts_per_cycle,1
wdp-metal-eco,bench_mixed_ingress_bursts_per_cycle,0.894
wdp-metal-eco,bench_read_latency_cycles,5
wdp-metal-eco,bench_write_latency_cycles,5
wdp-metal-eco,cell_area_um2,9321.24
wdp-metal-eco,cell_power_mw,19.0405
wdp-metal-eco,core_area_um2,31337.5
wdp-metal-eco,die_area_um2,32131.9
wdp-metal-eco,excepted_endpoints,0
wdp-metal-eco,exceptions,2
wdp-metal-eco,hold_slack_ns,0.009805
wdp-metal-eco,period_ns,0.833
wdp-metal-eco,power_mw,145.248
wdp-metal-eco,setup_slack_ns,0.027901
wdp-metal-eco,synth_cells,51411
wdp-metal-eco,timed_endpoints,64286
wdp-metal-eco,wire_length_um,569384
wdp-metal-eco2,bench_drain_bursts_per_cycle,0.5
wdp-metal-eco2,bench_ingress_bursts_per_cycle,1
wdp-metal-eco2,bench_mixed_ingress_bursts_per_cycle,0.894
wdp-metal-eco2,bench_read_latency_cycles,5
wdp-metal-eco2,bench_write_latency_cycles,5
wdp-metal-eco2,cell_area_um2,9321.24
wdp-metal-eco2,cell_power_mw,19.0412
wdp-metal-eco2,core_area_um2,31337.5
wdp-metal-eco2,die_area_um2,32131.9
wdp-metal-eco2,excepted_endpoints,0
wdp-metal-eco2,exceptions,2
wdp-metal-eco2,hold_slack_ns,0.009805
wdp-metal-eco2,period_ns,0.833
wdp-metal-eco2,power_mw,145.248
wdp-metal-eco2,setup_slack_ns,0.027825
wdp-metal-eco2,synth_cells,50946
wdp-metal-eco2,timed_endpoints,64286
wdp-metal-eco2,wire_length_um,569813
wdp-metal-eco3,bench_drain_bursts_per_cycle,0.5
wdp-metal-eco3,bench_ingress_bursts_per_cycle,1
wdp-metal-eco3,bench_mixed_ingress_bursts_per_cycle,0.883
wdp-metal-eco3,bench_read_latency_cycles,5
wdp-metal-eco3,bench_write_latency_cycles,5
wdp-metal-eco3,cell_area_um2,9311.74
wdp-metal-eco3,cell_power_mw,19.5742
wdp-metal-eco3,core_area_um2,25871.4
wdp-metal-eco3,die_area_um2,26579.7
wdp-metal-eco3,excepted_endpoints,0
wdp-metal-eco3,exceptions,2
wdp-metal-eco3,hold_slack_ns,0.011139
wdp-metal-eco3,period_ns,0.833
wdp-metal-eco3,power_mw,146.373
wdp-metal-eco3,setup_slack_ns,0.024899
wdp-metal-eco3,synth_cells,50820
wdp-metal-eco3,timed_endpoints,64282
wdp-metal-eco3,wire_length_um,561957
