# Setup repair once the placement is legal, so that the timing of the placed
# block shows the paths that sizing and buffering cannot mend
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# steering blockages off
# The partial blockages of the floorplan only steer global placement. They go
# here, because DEF can't hold a blockage that is both soft and partial, and
# a DEF reader then refuses the whole layout.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
