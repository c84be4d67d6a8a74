name,figure,value
bromo_rte,bench_ack_per_cycle,1
bromo_rte,bench_ack_to_resend_cycles,14
bromo_rte,bench_holes_per_cycle,1
bromo_rte,bench_resend_bytes_per_cycle,32
bromo_rte,bench_slice_ack_per_cycle,0.506
bromo_rte,cell_area_um2,22650.2
bromo_rte,core_area_um2,79865
bromo_rte,die_area_um2,82346.4
bromo_rte,excepted_endpoints,0
bromo_rte,exceptions,2
bromo_rte,hold_slack_ns,0.004194
bromo_rte,period_ns,0.678
bromo_rte,power_mw,242.24
bromo_rte,setup_slack_ns,0.004677
bromo_rte,synth_cells,118514
bromo_rte,timed_endpoints,114804
bromo_rte,wire_length_um,1.54337e+06
bromo_rte-1.2,bench_ack_per_cycle,1
bromo_rte-1.2,bench_ack_to_resend_cycles,14
bromo_rte-1.2,bench_holes_per_cycle,1
bromo_rte-1.2,bench_resend_bytes_per_cycle,32
bromo_rte-1.2,bench_slice_ack_per_cycle,0.506
bromo_rte-1.2,cell_area_um2,21996.8
bromo_rte-1.2,core_area_um2,79865
bromo_rte-1.2,die_area_um2,82346.4
bromo_rte-1.2,excepted_endpoints,0
bromo_rte-1.2,exceptions,2
bromo_rte-1.2,hold_slack_ns,0.013743
bromo_rte-1.2,period_ns,0.678
bromo_rte-1.2,power_mw,241.249
bromo_rte-1.2,setup_slack_ns,0.013961
bromo_rte-1.2,synth_cells,118514
bromo_rte-1.2,timed_endpoints,114854
bromo_rte-1.2,wire_length_um,1.55434e+06
bromo_rte-1.3,bench_ack_per_cycle,1
bromo_rte-1.3,bench_ack_to_resend_cycles,14
bromo_rte-1.3,bench_holes_per_cycle,1
bromo_rte-1.3,bench_resend_bytes_per_cycle,32
bromo_rte-1.3,bench_slice_ack_per_cycle,0.506
bromo_rte-1.3,cell_area_um2,22212.5
bromo_rte-1.3,core_area_um2,79865
bromo_rte-1.3,die_area_um2,82346.4
bromo_rte-1.3,excepted_endpoints,0
bromo_rte-1.3,exceptions,2
bromo_rte-1.3,hold_slack_ns,0.011057
bromo_rte-1.3,period_ns,0.64
bromo_rte-1.3,power_mw,249.331
bromo_rte-1.3,setup_slack_ns,0.013557
bromo_rte-1.3,synth_cells,118856
bromo_rte-1.3,timed_endpoints,114854
bromo_rte-1.3,wire_length_um,1.55456e+06
bromo_rte-1.4,bench_ack_per_cycle,1
bromo_rte-1.4,bench_ack_to_resend_cycles,14
bromo_rte-1.4,bench_holes_per_cycle,1
bromo_rte-1.4,bench_resend_bytes_per_cycle,32
bromo_rte-1.4,bench_slice_ack_per_cycle,0.506
bromo_rte-1.4,cell_area_um2,21764.6
bromo_rte-1.4,core_area_um2,79865
bromo_rte-1.4,die_area_um2,82346.4
bromo_rte-1.4,excepted_endpoints,0
bromo_rte-1.4,exceptions,1
bromo_rte-1.4,hold_slack_ns,0.011042
bromo_rte-1.4,period_ns,0.64
bromo_rte-1.4,power_mw,248.673
bromo_rte-1.4,setup_slack_ns,0.00893
bromo_rte-1.4,synth_cells,116911
bromo_rte-1.4,timed_endpoints,141129
bromo_rte-1.4,wire_length_um,1.52646e+06
bromo_rte-margin,bench_ack_per_cycle,1
bromo_rte-margin,bench_ack_to_resend_cycles,14
bromo_rte-margin,bench_holes_per_cycle,1
bromo_rte-margin,bench_resend_bytes_per_cycle,32
bromo_rte-margin,bench_slice_ack_per_cycle,0.506
bromo_rte-margin,cell_area_um2,22755.3
bromo_rte-margin,core_area_um2,79865
bromo_rte-margin,die_area_um2,82346.4
bromo_rte-margin,excepted_endpoints,0
bromo_rte-margin,exceptions,2
bromo_rte-margin,hold_slack_ns,0.013791
bromo_rte-margin,period_ns,0.678
bromo_rte-margin,power_mw,242.301
bromo_rte-margin,setup_slack_ns,0.018107
bromo_rte-margin,synth_cells,118514
bromo_rte-margin,timed_endpoints,114804
bromo_rte-margin,wire_length_um,1.54425e+06
