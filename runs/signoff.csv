name,figure,value
nfc_bank,bench_beats_per_port_cycle,1
nfc_bank,bench_hit_latency_cycles,9
nfc_bank,bench_peak_beats_per_port_cycle,1
nfc_bank,bench_peak_credit_round_trip_cycles,4
nfc_bank,bench_peak_fill_lines_per_bank_cycle,0.5
nfc_bank,bench_power_from_ns,3808.6
nfc_bank,bench_power_to_ns,3866.4
nfc_bank,bench_random_beats_per_port_cycle,0.367
nfc_bank,bench_random_requests_per_cycle,0.738
nfc_bank,bench_requests_per_cycle,4
nfc_bank,cell_area_um2,5172.68
nfc_bank,core_area_um2,16132
nfc_bank,die_area_um2,16408
nfc_bank,excepted_endpoints,0
nfc_bank,exceptions,5
nfc_bank,hold_slack_ns,0.009379
nfc_bank,period_ns,1.111
nfc_bank,power_mw,75.3632
nfc_bank,setup_slack_ns,0.030732
nfc_bank,synth_cells,31741
nfc_bank,timed_endpoints,36369
nfc_bank,wire_length_um,449659
nfc_top,bench_beats_per_port_cycle,1
nfc_top,bench_hit_latency_cycles,9
nfc_top,bench_peak_beats_per_port_cycle,1
nfc_top,bench_peak_credit_round_trip_cycles,4
nfc_top,bench_peak_fill_lines_per_bank_cycle,0.5
nfc_top,bench_power_from_ns,3808.6
nfc_top,bench_power_to_ns,3866.4
nfc_top,bench_random_beats_per_port_cycle,0.367
nfc_top,bench_random_requests_per_cycle,0.738
nfc_top,bench_requests_per_cycle,4
nfc_top,cell_area_um2,5004.48
nfc_top,core_area_um2,85340.5
nfc_top,die_area_um2,86625.1
nfc_top,excepted_endpoints,864
nfc_top,exceptions,13
nfc_top,hold_slack_ns,0.0103
nfc_top,max_delays_ns,1.111
nfc_top,period_ns,1.111
nfc_top,power_mw,327.079
nfc_top,setup_slack_ns,0.031835
nfc_top,synth_cells,27992
nfc_top,timed_endpoints,38600
nfc_top,wire_length_um,690303
