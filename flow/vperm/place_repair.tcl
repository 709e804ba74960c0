# SETUP REPAIR AT PLACEMENT
# The flow repairs timing only after the clock tree. The top is judged at placement too, so setup
# is repaired here with placement parasitics and ideal clocks, and the cells legalized again.
# Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 921 "Placement violations after setup repair: [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
