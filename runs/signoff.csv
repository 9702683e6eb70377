name,figure,value
sombor_lls,bench_rx_flit_permille,1000
sombor_lls,bench_tx_flit_permille,1000
sombor_lls,cell_area_um2,14144.7
sombor_lls,core_area_um2,66502.3
sombor_lls,die_area_um2,67664
sombor_lls,excepted_endpoints,7726
sombor_lls,exceptions,16
sombor_lls,hold_slack_ns,0.005994
sombor_lls,max_delays_ns,0.709
sombor_lls,period_ns,0.709
sombor_lls,power_mw,170.653
sombor_lls,setup_slack_ns,0.060531
sombor_lls,synth_cells,67702
sombor_lls,timed_endpoints,93283
sombor_lls,wire_length_um,1.26537e+06
sombor_lls_1500,bench_rx_flit_permille,1000
sombor_lls_1500,bench_tx_flit_permille,1000
sombor_lls_1500,cell_area_um2,14144.7
sombor_lls_1500,core_area_um2,66502.3
sombor_lls_1500,die_area_um2,67664
sombor_lls_1500,excepted_endpoints,7726
sombor_lls_1500,exceptions,16
sombor_lls_1500,hold_slack_ns,0.005994
sombor_lls_1500,max_delays_ns,0.666
sombor_lls_1500,period_ns,0.666
sombor_lls_1500,power_mw,174.641
sombor_lls_1500,setup_slack_ns,0.018831
sombor_lls_1500,synth_cells,67702
sombor_lls_1500,timed_endpoints,93283
sombor_lls_1500,wire_length_um,1.26537e+06
sombor_lls_eco1,bench_error_count_meeting_cases,39
sombor_lls_eco1,bench_error_count_meeting_cases_missed,0
sombor_lls_eco1,bench_rx_flit_permille,1000
sombor_lls_eco1,bench_tx_flit_permille,1000
sombor_lls_eco1,cell_area_um2,14144.7
sombor_lls_eco1,core_area_um2,66502.3
sombor_lls_eco1,die_area_um2,67664
sombor_lls_eco1,excepted_endpoints,7728
sombor_lls_eco1,exceptions,16
sombor_lls_eco1,hold_slack_ns,0.00583
sombor_lls_eco1,max_delays_ns,0.709
sombor_lls_eco1,period_ns,0.709
sombor_lls_eco1,power_mw,170.749
sombor_lls_eco1,setup_slack_ns,0.052711
sombor_lls_eco1,synth_cells,67502
sombor_lls_eco1,timed_endpoints,93356
sombor_lls_eco1,wire_length_um,1.27072e+06
sombor_lls_eco1_1500,bench_error_count_meeting_cases,39
sombor_lls_eco1_1500,bench_error_count_meeting_cases_missed,0
sombor_lls_eco1_1500,bench_rx_flit_permille,1000
sombor_lls_eco1_1500,bench_tx_flit_permille,1000
sombor_lls_eco1_1500,cell_area_um2,14144.7
sombor_lls_eco1_1500,core_area_um2,66502.3
sombor_lls_eco1_1500,die_area_um2,67664
sombor_lls_eco1_1500,excepted_endpoints,7728
sombor_lls_eco1_1500,exceptions,16
sombor_lls_eco1_1500,hold_slack_ns,0.00583
sombor_lls_eco1_1500,max_delays_ns,0.666
sombor_lls_eco1_1500,period_ns,0.666
sombor_lls_eco1_1500,power_mw,174.743
sombor_lls_eco1_1500,setup_slack_ns,0.011011
sombor_lls_eco1_1500,synth_cells,67502
sombor_lls_eco1_1500,timed_endpoints,93356
sombor_lls_eco1_1500,wire_length_um,1.27072e+06
