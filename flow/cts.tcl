# After the clock tree: port budgets count from the mean clock arrival, so the
# constraints are read again now that the tree exists, and timing is repaired
# against them.

set ::clock_tree_built 1
read_sdc $::env(BIQ_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
