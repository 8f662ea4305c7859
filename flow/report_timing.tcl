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
