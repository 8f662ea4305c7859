# The specification's port budgets, counted from core_offset and axi_offset
# (ps), the mean clock arrival at the block's registers, which the session
# sets before it reads this file.

# north: dispatch and credits
set_input_delay -clock core_clk -max [expr {475 + $core_offset}] [get_ports {disp_valid* disp_uop*}]
set_input_delay -clock core_clk -min $core_offset [get_ports {disp_valid* disp_uop*}]
set_output_delay -clock core_clk -max [expr {475 - $core_offset}] [get_ports credit_count*]
set_output_delay -clock core_clk -min [expr {-$core_offset}] [get_ports credit_count*]

# south: issue, deferral return and load tags
set_output_delay -clock core_clk -max [expr {430 - $core_offset}] [get_ports {issue_valid* issue_uop*}]
set_output_delay -clock core_clk -min [expr {-$core_offset}] [get_ports {issue_valid* issue_uop*}]
set_input_delay -clock core_clk -max [expr {380 + $core_offset}] [get_ports {defer_valid* defer_uop*}]
set_input_delay -clock core_clk -min $core_offset [get_ports {defer_valid* defer_uop*}]
set_input_delay -clock core_clk -max [expr {520 + $core_offset}] [get_ports {load_valid* load_tag* load_poison*}]
set_input_delay -clock core_clk -min $core_offset [get_ports {load_valid* load_tag* load_poison*}]

# east: retire
set_input_delay -clock core_clk -max [expr {520 + $core_offset}] [get_ports {ret_restore* ret_miss}]
set_input_delay -clock core_clk -min $core_offset [get_ports {ret_restore* ret_miss}]

# west: AXI4-Lite, MBIST status and scan, the last two at the block's own budgets
set_input_delay -clock axi_clk -max [expr {665 + $axi_offset}] [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay -clock axi_clk -min $axi_offset [get_ports {s_axi_*} -filter "direction == input"]
set_output_delay -clock axi_clk -max [expr {665 - $axi_offset}] [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay -clock axi_clk -min [expr {-$axi_offset}] [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay -clock core_clk -max [expr {475 - $core_offset}] [get_ports {mbist_done mbist_fail}]
set_output_delay -clock core_clk -min [expr {-$core_offset}] [get_ports {mbist_done mbist_fail}]
set_input_delay -clock core_clk -max [expr {238 + $core_offset}] [get_ports -regexp {scan_in\[([0-9]|[12][0-9]|30)\]}]
set_input_delay -clock core_clk -min $core_offset [get_ports -regexp {scan_in\[([0-9]|[12][0-9]|30)\]}]
set_output_delay -clock core_clk -max [expr {238 - $core_offset}] [get_ports -regexp {scan_out\[([0-9]|[12][0-9]|30)\]}]
set_output_delay -clock core_clk -min [expr {-$core_offset}] [get_ports -regexp {scan_out\[([0-9]|[12][0-9]|30)\]}]
set_input_delay -clock axi_clk -max [expr {476 + $axi_offset}] [get_ports {scan_in[31]}]
set_input_delay -clock axi_clk -min $axi_offset [get_ports {scan_in[31]}]
set_output_delay -clock axi_clk -max [expr {476 - $axi_offset}] [get_ports {scan_out[31]}]
set_output_delay -clock axi_clk -min [expr {-$axi_offset}] [get_ports {scan_out[31]}]
