# Timing of a saved stage in one mode at the slow corner, with wires estimated from placement

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set out [open $report w]
puts $out "mode $::env(BIQ_SDC_MODE)"
puts $out [format "wns %.1f" [sta::worst_slack -max]]
puts $out [format "tns %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold %.1f" [sta::worst_slack -min]]
close $out

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

# The restore and miss-return crossings of the strip, from the registers at
# the east edge to the register in each slice (design review, finding 13)
set crossing_from [get_cells {u_checkpoint.restore_east* u_checkpoint.miss_east*}]
set crossing_to [get_cells {g_slice*.u_slice.restore_apply* g_slice*.u_slice.miss_apply*}]
if {[llength $crossing_from] == 0 || [llength $crossing_to] == 0} {
    error "report_timing.tcl: the restore and miss-return registers were not found"
}
set out [open $report a]
puts $out "\nrestore and miss return: [llength $crossing_from] east registers to [llength $crossing_to] slice registers"
close $out
report_checks -path_delay max -from $crossing_from -to $crossing_to -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -from $crossing_from -to $crossing_to -fields {fanout cap slew} -digits 1 >> $report
