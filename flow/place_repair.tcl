# Setup repair once the placement is legal, so that the timing of the placed
# block shows the paths that sizing and buffering cannot mend
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
