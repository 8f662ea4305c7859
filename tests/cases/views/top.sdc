# The chip around one timing model of the block, in mode func (ps, fF)

create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name axi_clk -period 1904 -waveform {0 952} [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip's on-chip variation applies to the model's delay arcs as to any
# cell. Its check arcs already carry the block's own derated paths.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 10 [all_outputs]

# resets, bounded as in the block's own constraints
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}] 952
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
