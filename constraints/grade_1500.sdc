# Ring clock grade 1.5 GHz

set ring_period 666
set ring_setup_uncertainty 20
