# Setup and hold slack at every port, of the flat block (ROLE flat) or of its
# timing model in a chip (ROLE model), under the specification's budgets

foreach lib $::env(LIBS) {
    read_liberty $lib
}
set cases $::env(CASES)
set out $::env(OUT)

if {$::env(ROLE) eq "flat"} {
    read_db $::env(DB_IN)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]

    # the block's own budgets give way to the outside of the check
    set core_offset [mean_clock_arrival core_clk]
    set axi_offset [mean_clock_arrival axi_clk]
    unset_input_delay -clock core_clk [all_inputs]
    unset_input_delay -clock axi_clk [all_inputs]
    unset_output_delay -clock core_clk [all_outputs]
    unset_output_delay -clock axi_clk [all_outputs]
    # worst paths between the two clocks, whose slack bounds the skew that the
    # chip may leave between their pins
    set crossings [open $out.crossings w]
    foreach {from to} {core_clk axi_clk axi_clk core_clk} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay] 0]
            set slack [expr {$path eq "" ? "none" : [get_property $path slack]}]
            puts $crossings "$from\t$to\t$delay\t$slack"
        }
    }
    close $crossings

    set offsets [open $out.offsets w]
    puts $offsets "set core_offset $core_offset"
    puts $offsets "set axi_offset $axi_offset"
    close $offsets
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design bellatrix_iq_top
    read_sdc $cases/top.sdc
    source $::env(OFFSETS)
}
source $cases/budgets.sdc

set table [open $out w]
puts $table "port\tdirection\tsetup\thold"
foreach port [concat [all_inputs] [all_outputs]] {
    puts $table [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $table
