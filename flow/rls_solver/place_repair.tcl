# setup repair on the legal placement, ahead of the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
