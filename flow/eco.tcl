# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_router.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

proc report_eco_slack {stage} {
    puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d hold violations" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        [sta::endpoint_violation_count min]]
}

# timing on extracted wires, as routed
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_eco_slack routed

# The fillers come out first, so that repair can size and add cells in the
# gaps they held. ECO_REPAIR_TCL repairs setup and hold on extracted wires,
# legalizes, routes the changed nets again and extracts once more.
remove_fillers
source $::env(ECO_REPAIR_TCL)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_eco_slack repaired

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
