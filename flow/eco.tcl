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

# Setup repair after placement may take out the buffer that placement put at
# an input port (core_rst_n lost its own in route-9), and sign-off wants one at
# every port that switches. An input that meets a flop or a logic gate gets
# one again; buffers and inverters at a port are left as they are.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set logic 0
    foreach load $loads {
        if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_L \
        -buffer_name port_buffer_[incr port_buffers] -net_name port_net_$port_buffers
}
puts "ECO port buffers: $port_buffers"
if {$port_buffers > 0} {
    detailed_placement
}

source $::env(ECO_REPAIR_TCL)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_eco_slack repaired

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
