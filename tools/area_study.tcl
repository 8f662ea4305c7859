# One module of the area study, synthesized alone in gatesyn with the
# libraries and settings of tools/synth.tcl

set platform $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(STUDY_OUT)
set_thread_count $::env(SYNTH_THREADS)

foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/asap7sc7p5t_$group
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(STUDY_TOP) {*}$::env(STUDY_RTL)
read_sdc $::env(STUDY_SDC)

synthesize -effort high

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
