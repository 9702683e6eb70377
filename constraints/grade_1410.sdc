# Ring clock grade 1.41 GHz

set ring_period 709
set ring_setup_uncertainty 21.3
