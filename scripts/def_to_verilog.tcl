# Write the netlist of a layout, without taps, fill and decap
source [file dirname [info script]]/read_layout.tcl
write_verilog -remove_cells $physical_masters $::env(NETLIST)
