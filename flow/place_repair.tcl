# SETUP REPAIR
# Synthesis leaves high-fanout selects on chains of small buffers, which repair_design sizes only for slew.
# Repair here, before detailed placement, so that the placed timing is the one the clock tree starts from.
estimate_parasitics -placement
repair_timing_helper -setup
