# Parasitics and timing model of the routed block, one corner and one mode a session

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)

set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set mode $::env(BIQ_SDC_MODE)

# parasitics
# The first session of a corner extracts and writes the SPEF. The timer sees
# an extraction only through read_spef, so every session reads the file back
# before the model is written.
set spef $views/bellatrix_iq_$corner.spef
if {$::env(VIEW_EXTRACT) eq "1"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# constraints without port drivers (BIQ_SDC_VIEWS), so no arc carries the
# slow library's buffer in front of the clock or data ports
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name bellatrix_iq_${mode}_$corner -cell_name bellatrix_iq \
    $views/bellatrix_iq_${mode}_$corner.lib
