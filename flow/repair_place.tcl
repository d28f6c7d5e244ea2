# Setup repair at placement, before legalization. Hold waits for the clock
# tree.
repair_timing_helper -setup
