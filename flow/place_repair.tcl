# Setup repair after placement

# Repair setup before the clock tree
# The stock flow leaves setup to the tree step, but the placed netlist is
# judged against the period first, so the worst ends are repaired here.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
