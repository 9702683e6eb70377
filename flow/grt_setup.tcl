# Global route setup

# Repair at global route only the hold misses that routing cannot close
# Global-route parasitics put the clock leaves later than both the tree
# step's estimate and the extracted routed design: in run R17 a pass-through
# register's clock arrived 14.8 ps later at global route than at the tree
# step, against 3.2 ps earlier once extracted, while the port's reference
# register moved by 8.2 ps. Repair there to a margin of 10 ps buffered 1,468
# endpoints (4,840 buffers) that ended with a mean hold slack of 40 to 60 ps
# at sign-off (run record of release 1.3). Global route therefore repairs only
# the ends that miss by more than that shift, and the hold repair on the
# extracted routed design takes the rest to its own margin.
set ::env(HOLD_SLACK_MARGIN) -15
puts "grt: hold repair at global route for misses beyond 15 ps"
