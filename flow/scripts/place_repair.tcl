# SETUP REPAIR
# The placer's own sizing leaves weak drivers on the long paths; one round of
# setup repair on the legal placement recovers them before the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
