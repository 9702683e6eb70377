name,figure,value
sombor_lls,bench_rx_flit_permille,1000
sombor_lls,bench_tx_flit_permille,1000
sombor_lls,cell_area_um2,14056.9
sombor_lls,core_area_um2,66502.3
sombor_lls,die_area_um2,67664
sombor_lls,excepted_endpoints,7726
sombor_lls,exceptions,16
sombor_lls,hold_slack_ns,0.005148
sombor_lls,max_delays_ns,0.709
sombor_lls,period_ns,0.709
sombor_lls,power_mw,171.163
sombor_lls,setup_slack_ns,0.015352
sombor_lls,synth_cells,68139
sombor_lls,timed_endpoints,93283
sombor_lls,wire_length_um,1.2219e+06
