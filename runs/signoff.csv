name,figure,value
sombor_lls,bench_rx_flit_permille,1000
sombor_lls,bench_tx_flit_permille,1000
sombor_lls,cell_area_um2,14685.6
sombor_lls,core_area_um2,66502.3
sombor_lls,die_area_um2,67664
sombor_lls,excepted_endpoints,7726
sombor_lls,exceptions,16
sombor_lls,hold_slack_ns,0.008475
sombor_lls,max_delays_ns,0.709
sombor_lls,period_ns,0.709
sombor_lls,power_mw,175.771
sombor_lls,setup_slack_ns,0.013162
sombor_lls,synth_cells,72837
sombor_lls,timed_endpoints,93095
sombor_lls,wire_length_um,1.29718e+06
