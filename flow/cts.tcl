# Clock balance and timing repair after the clock tree

# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(BIQ_SDC)
estimate_parasitics -placement

# The macros' clock pins move up the tree, ahead of their collar registers.
source $::env(BIQ_FLOW)/macro_clock.tcl

# Balance axi_clk to core_clk at the registers. The axi_clk tree serves only
# the AXI slave at the west end and comes out some 250 ps shorter than the
# core_clk tree, so buffers at its root delay it to the core tree's mean
# arrival at the slow corner. That keeps the paths between the two clocks
# free of hold padding.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm axi_clk]
set pin [$port getBBox]
set core [$block getCoreArea]
set location [list [expr {[$core xMin] / double($dbu) + 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
set core_mean [mean_clock_arrival core_clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
set delays 0
while {$axi_mean < $core_mean - 10 && $delays < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] \
        -buffer_name axi_clk_delay -net_name axi_clk_delay -location $location
    estimate_parasitics -placement
    set axi_mean [mean_clock_arrival axi_clk slow]
    incr delays
}
puts [format "Clock balance: %d buffers at the axi_clk root, mean arrival %.1f ps against %.1f ps of core_clk" \
    $delays $axi_mean $core_mean]

# Read the constraints once more, so the port budgets count from the balanced trees.
read_sdc $::env(BIQ_SDC)
estimate_parasitics -placement

# scan chains in clock-tree order, ahead of hold repair
source $::env(BIQ_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
