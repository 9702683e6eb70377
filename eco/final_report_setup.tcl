# Final report setup of the ECO layout

# Give M8 and M9 a resistance
# As in the released flow's final report. Its swap of slow hold buffers to
# SLVT is left out, since the ECO resizes no cell.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
