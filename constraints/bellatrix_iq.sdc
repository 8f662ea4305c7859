# Bellatrix-IQ constraints for every mode (ps, fF)

# The mode comes from SIGNOFF_MODE (func, mbist, shift) or BIQ_SDC_MODE. Mode
# flow, for synthesis and layout, leaves scan_en and test_mode free, so that
# repair sees the shift paths too. The sign-off modes hold both.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(BIQ_SDC_MODE)] && $::env(BIQ_SDC_MODE) ne ""} {
    set mode $::env(BIQ_SDC_MODE)
}
if {$mode ni {flow func mbist shift}} {
    error "bellatrix_iq.sdc: unknown mode $mode"
}

# clocks
set core_period 952
set axi_period 1904
if {$mode eq "shift"} {
    set core_period 10000
    set axi_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk is the chip's divide-by-two of core_clk, edge aligned, so the two
# clocks are timed together and crossings get one core cycle each way.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# case analysis
switch $mode {
    func {
        # Functional operation. The MBIST select is left free, so the collar
        # muxes and the select itself are timed at speed.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    mbist {
        # At-speed memory test with the MBIST select held on. The select is
        # bit 12 (sel) of the MBIST bus register in the controller and of its
        # copy in each of the four slices, so those five register outputs are
        # held and every collar mux stays on its test input. The select's own
        # switch at the start and end of a session is timed in mode func.
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
        set select_pins 0
        foreach cell [get_cells {*u_mbist.bist* *u_slice.bist*}] {
            if {![regexp {bist\\?\[12\\?\]} [get_full_name $cell]]} continue
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set_case_analysis [expr {[get_name $pin] eq "QN" ? 0 : 1}] $pin
                incr select_pins
            }
        }
        if {$select_pins != 5} {
            error "bellatrix_iq.sdc: $select_pins MBIST select outputs found, 5 expected"
        }
    }
    shift {
        # Scan shift from the tester clock, resets taken from the pins.
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# drive and load at every port
# The hand-off timing views are written without the drivers (BIQ_SDC_VIEWS),
# because a timing model counts the slow library's driver into every arc.
if {![info exists ::env(BIQ_SDC_VIEWS)] || $::env(BIQ_SDC_VIEWS) ne "1"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]

# north: dispatch and credits
set_input_delay {*}$core_edge -max 475 [get_ports {disp_valid* disp_uop*}]
set_input_delay {*}$core_edge -min 0 [get_ports {disp_valid* disp_uop*}]
set_output_delay {*}$core_edge -max 475 [get_ports credit_count*]
set_output_delay {*}$core_edge -min 0 [get_ports credit_count*]

# south: issue, deferral return and load tags
set_output_delay {*}$core_edge -max 430 [get_ports {issue_valid* issue_uop*}]
set_output_delay {*}$core_edge -min 0 [get_ports {issue_valid* issue_uop*}]
set_input_delay {*}$core_edge -max 380 [get_ports {defer_valid* defer_uop*}]
set_input_delay {*}$core_edge -min 0 [get_ports {defer_valid* defer_uop*}]
set_input_delay {*}$core_edge -max 520 [get_ports {load_valid* load_tag* load_poison*}]
set_input_delay {*}$core_edge -min 0 [get_ports {load_valid* load_tag* load_poison*}]

# east: retire unit
set_input_delay {*}$core_edge -max 520 [get_ports {ret_restore* ret_miss}]
set_input_delay {*}$core_edge -min 0 [get_ports {ret_restore* ret_miss}]

# west: AXI4-Lite on axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                           s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                            s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_edge -max 665 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 665 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# west: MBIST status, read by the chip's test controller
set_output_delay {*}$core_edge -max 475 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_edge -min 0 [get_ports {mbist_done mbist_fail}]

# west: scan ports, a quarter of the period on each side. Chain 31 holds the
# axi_clk registers, every other chain the core_clk ones.
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend scan_core_in "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set scan_axi_in [get_ports {scan_in[31]}]
set scan_axi_out [get_ports {scan_out[31]}]
set_input_delay {*}$core_edge -max [expr {$core_period / 4}] $scan_core_in
set_input_delay {*}$core_edge -min 0 $scan_core_in
set_output_delay {*}$core_edge -max [expr {$core_period / 4}] $scan_core_out
set_output_delay {*}$core_edge -min 0 $scan_core_out
set_input_delay {*}$axi_edge -max [expr {$axi_period / 4}] $scan_axi_in
set_input_delay {*}$axi_edge -min 0 $scan_axi_in
set_output_delay {*}$axi_edge -max [expr {$axi_period / 4}] $scan_axi_out
set_output_delay {*}$axi_edge -min 0 $scan_axi_out

# In mode flow scan_en is timed as a core_clk input, so that the layout
# builds and repairs its buffer tree. test_mode is static (each sign-off mode
# holds it), so it gets no input delay here: timed, it would pull the reset
# bypass into paths to the AXI outputs that no mode has.
if {$mode eq "flow"} {
    set_input_delay {*}$core_edge -max [expr {$core_period / 4}] [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# resets
# core_rst_n and axi_rst_n are asynchronous. Each is bounded to one core
# cycle from the pin to its synchronizer (and, with test_mode 1, to every
# register it resets), and its hold is not checked because the synchronizer
# absorbs any arrival. axi_rst_n also reaches the AXI slave's two response
# valid registers through the gated valids below, in every mode, and the same
# bound holds there, since the synchronized reset clears them two axi_clk
# edges after the pin falls.
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $core_period
set_false_path -hold -from $reset_ports

# The raw axi_rst_n gates s_axi_bvalid and s_axi_rvalid, which the AXI
# protocol wants low during reset, and the pin falls at any time. We bound the
# pin to both outputs to one core cycle with their 665 ps output budget counted,
# so the master sees both valids low at every axi_clk edge from one core cycle
# after the fall on. In modes func and mbist that leaves 287 ps for the gate
# beside the west pins.
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] \
    -to [get_ports {s_axi_bvalid s_axi_rvalid}] $core_period
