name,figure,value
sombor_lls,cell_area_um2,14410.2
sombor_lls,core_area_um2,66502.3
sombor_lls,die_area_um2,67664
sombor_lls,hold_slack_ns,0.005301
sombor_lls,period_ns,0.709
sombor_lls,power_mw,171.201
sombor_lls,setup_slack_ns,0.022459
sombor_lls,wire_length_um,1.24795e+06
