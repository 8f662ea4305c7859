# Hand-off views of the routed block at one corner: parasitics, timing model,
# and at the slow corner also the abstract, the netlist and the constraints

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/bellatrix_iq_$corner.spef

# the model carries no source latency of its own
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/bellatrix_iq_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/bellatrix_iq.lef
    write_verilog $views/bellatrix_iq.v
    write_sdc -no_timestamp $views/bellatrix_iq.sdc
}
