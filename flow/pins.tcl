# Pin placement by interface and port slice

source $::env(BIQ_FLOW)/slices.tcl

proc bus_bits {name lane width} {
    set bits {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_name $port }
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_x0 + $core_x1) / 2.0}]

# north: clock and reset in the middle, the dispatch lanes and credits over
# the middle column, where the lane registers stand
# Every lane reaches every sub-queue through the crossbar. The pins need about
# 65 um of edge, a little more than the column, so they are centred on it.
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region top:[expr {$middle - 2}]-[expr {$middle + 2}]
lassign [middle_span] middle_left middle_right
set dispatch_centre [expr {($middle_left + $middle_right) / 2.0}]
set dispatch_names [concat [port_names disp_valid*] [port_names disp_uop*] [port_names credit_count*]]
set_io_pin_constraint -pin_names $dispatch_names -region top:[expr {$dispatch_centre - 40}]-[expr {$dispatch_centre + 40}]

# south: issue and deferral lane p under slice p, load tags in the middle
for {set port 0} {$port < 4} {incr port} {
    lassign [slice_span $port] left right
    set names [concat "issue_valid\[$port\]" [bus_bits issue_uop $port 180] \
                      "defer_valid\[$port\]" [bus_bits defer_uop $port 170]]
    set_io_pin_constraint -pin_names $names -region bottom:$left-$right
}
set_io_pin_constraint -pin_names [port_names load_*] -region bottom:[expr {$middle - 8}]-[expr {$middle + 8}]

# east: retire unit
set_io_pin_constraint -pin_names [port_names ret_*] -region right:*

# west: AXI4-Lite and its clock in the northern half, test ports below
set half [expr {($core_y0 + $core_y1) / 2.0}]
set_io_pin_constraint -pin_names [concat axi_clk axi_rst_n [port_names s_axi_*]] -region left:$half-$core_y1
set_io_pin_constraint -pin_names [concat scan_en test_mode mbist_done mbist_fail [port_names scan_in*] [port_names scan_out*]] \
    -region left:$core_y0-$half

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
