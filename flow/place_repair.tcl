# Setup repair once the placement is legal, so that the timing of the placed
# block shows the paths that sizing and buffering cannot mend
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# Design repair in the resize step can take out the buffer at an input port,
# and sign-off wants one at every port that switches. An input that meets a
# flop or a logic gate gets one again here, held by dont_touch, so that the
# tree and routing stages route it with everything else. Adding it only in
# the routed ECO left core_rst_n open where its new buffer could not be
# reached on M2.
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
    incr port_buffers
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_L \
        -buffer_name place_port_buffer_$port_buffers -net_name place_port_net_$port_buffers
    set_dont_touch [get_cells place_port_buffer_$port_buffers*]
}
puts "Port buffers added after placement: $port_buffers"
detailed_placement

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# steering blockages off
# The partial blockages of the floorplan only steer global placement. They go
# here, because DEF can't hold a blockage that is both soft and partial, and
# a DEF reader then refuses the whole layout.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
