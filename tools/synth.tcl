# Synthesis of bellatrix_iq in gatesyn; tools/flow.mk passes the inputs in the environment

set platform $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries: slow corner, LVT only (flops and logic), macros last. SLVT is
# left to the layout's repair, which the specification caps at 35% of cells.
foreach vt {LVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/asap7sc7p5t_[format $group $vt]
    }
}
set macros {fakeram7_128x64 fakeregfile_32x46}
if {[info exists ::env(ENTRIES)] && $::env(ENTRIES) ne "" && $::env(ENTRIES) > 32} {
    set macros {fakeram7_128x64 fakeregfile_64x64}
}
foreach macro $macros {
    read_liberty $platform/$macro.lib
}

# Cells that have no scan twin or no room on the tracks. Plain flops map to
# LVT DFFHQN, which SDFH replaces pin for pin after the floorplan, except the
# reset synchronizers' stages. No register has an asynchronous reset, so
# DFFASRHQN is barred too, and instantiated clock gates stay as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers pair by name with the RTL, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {[info exists ::env(ENTRIES)] && $::env(ENTRIES) ne ""} {
    lappend parameters -parameter ENTRIES=$::env(ENTRIES)
}
read_rtl -top bellatrix_iq {*}$parameters {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/bellatrix_iq.v
