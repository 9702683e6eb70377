name,figure,value
sombor_lls,bench_error_count_meeting_cases,39
sombor_lls,bench_error_count_meeting_cases_missed,0
sombor_lls,bench_header_rate_all_vcs_permille,992
sombor_lls,bench_header_rate_all_vcs_required_permille,982
sombor_lls,bench_header_rate_one_vc_permille,500
sombor_lls,bench_header_rate_one_vc_registered_permille,250
sombor_lls,bench_header_rate_one_vc_registered_required_permille,247
sombor_lls,bench_header_rate_one_vc_required_permille,495
sombor_lls,bench_rx_flit_permille,1000
sombor_lls,bench_tx_flit_permille,1000
sombor_lls,cell_area_um2,14152.5
sombor_lls,core_area_um2,66502.3
sombor_lls,die_area_um2,67664
sombor_lls,excepted_endpoints,7728
sombor_lls,exceptions,16
sombor_lls,hold_slack_ns,0.00154
sombor_lls,max_delays_ns,0.709
sombor_lls,period_ns,0.709
sombor_lls,power_mw,171.721
sombor_lls,setup_slack_ns,0.056935
sombor_lls,synth_cells,67895
sombor_lls,timed_endpoints,93479
sombor_lls,wire_length_um,1.29095e+06
sombor_lls_1500,bench_error_count_meeting_cases,39
sombor_lls_1500,bench_error_count_meeting_cases_missed,0
sombor_lls_1500,bench_header_rate_all_vcs_permille,932
sombor_lls_1500,bench_header_rate_all_vcs_required_permille,923
sombor_lls_1500,bench_header_rate_one_vc_permille,500
sombor_lls_1500,bench_header_rate_one_vc_registered_permille,250
sombor_lls_1500,bench_header_rate_one_vc_registered_required_permille,247
sombor_lls_1500,bench_header_rate_one_vc_required_permille,495
sombor_lls_1500,bench_rx_flit_permille,1000
sombor_lls_1500,bench_tx_flit_permille,1000
sombor_lls_1500,cell_area_um2,14152.5
sombor_lls_1500,core_area_um2,66502.3
sombor_lls_1500,die_area_um2,67664
sombor_lls_1500,excepted_endpoints,7728
sombor_lls_1500,exceptions,16
sombor_lls_1500,hold_slack_ns,0.00154
sombor_lls_1500,max_delays_ns,0.666
sombor_lls_1500,period_ns,0.666
sombor_lls_1500,power_mw,175.829
sombor_lls_1500,setup_slack_ns,0.015235
sombor_lls_1500,synth_cells,67895
sombor_lls_1500,timed_endpoints,93479
sombor_lls_1500,wire_length_um,1.29095e+06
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
