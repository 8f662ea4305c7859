# ECO 1: STATUS bit 13 (DEFER_DROP) on route-16's routed database, metal only
#
# The spare groups of the four slices take the new logic. Nothing is added,
# moved, resized or removed: spare pins are taken off their group's tie net and
# joined to new nets or to existing ones, and only those nets are routed
# again. eco/defer_drop.targets and scripts/eco_map.py find the existing nets
# that carry each function; eco/README.rst gives the mapping.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_start.odb 6_1_start.sdc

set block [ord::get_db_block]
set touched {}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1.tcl: no net $name"
    }
    return $net
}

proc eco_pin {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        error "eco1.tcl: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1.tcl: no pin $instance/$pin"
    }
    return $iterm
}

# Join a pin to a net, by name; a net that does not exist yet is created.
proc join_pin {instance pin net_name} {
    global touched
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set iterm [eco_pin $instance $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net_name
}

# Spare cells and their tie nets are dont_touch, so that repair leaves them
# alone. They are released for the edit and held again after routing.
set spare_insts {}
foreach inst [$block getInsts] {
    if {[string match spare_slice* [$inst getName]]} {
        lappend spare_insts $inst
        $inst setDoNotTouch 0
    }
}
set tie_nets {}
for {set slice 0} {$slice < 4} {incr slice} {
    set net [eco_net spare_slice${slice}_low]
    lappend tie_nets $net
    $net setDoNotTouch 0
}

global_route -start_incremental

# existing nets, by function (route-16)
set write_now {_075246_ _065022_ _074210_ _062167_}
set defer_valid {net1083 net1084 net1085 net1086}
set block_reset {net5645 net8588 net8583 net8579}
set counter_reset _052520_
set status_select net12119
set read_gate _035029_
set read_data13 _053088_
foreach name [concat $write_now $defer_valid $block_reset \
        [list $counter_reset $status_select $read_gate $read_data13]] {
    eco_net $name
}

# Long wires between the groups are driven by the inverters, since the AO22
# spares (x1) broke the slew limit over 125 um. Each sticky bit takes the
# pending clear's inverted copy from its repeater where the group has one.

# slice 0: the pending clear, one cycle after a core reset or a counter clear,
# and the drop of port 0
join_pin spare_slice0_flop D $counter_reset
join_pin spare_slice0_flop QN eco_clear_pending_n
join_pin spare_slice0_inv_0 A eco_clear_pending_n
join_pin spare_slice0_inv_0 Y eco_clear_pending_1
join_pin spare_slice0_nor_0 A [lindex $write_now 0]
join_pin spare_slice0_nor_0 B [lindex $block_reset 0]
join_pin spare_slice0_nor_0 Y eco_runs_0
join_pin spare_slice0_nand_0 A [lindex $defer_valid 0]
join_pin spare_slice0_nand_0 B eco_runs_0
join_pin spare_slice0_nand_0 Y eco_drop_n_0

# slice 1: the sticky bit of ports 0 and 1
join_pin spare_slice1_nor_0 A [lindex $write_now 1]
join_pin spare_slice1_nor_0 B [lindex $block_reset 1]
join_pin spare_slice1_nor_0 Y eco_runs_1
join_pin spare_slice1_nand_0 A [lindex $defer_valid 1]
join_pin spare_slice1_nand_0 B eco_runs_1
join_pin spare_slice1_nand_0 Y eco_drop_n_1
join_pin spare_slice1_nand_1 A eco_drop_n_0
join_pin spare_slice1_nand_1 B eco_drop_n_1
join_pin spare_slice1_nand_1 Y eco_drop_west
join_pin spare_slice1_inv_2 A eco_clear_pending_1
join_pin spare_slice1_inv_2 Y eco_clear_pending_n_1
join_pin spare_slice1_inv_3 A eco_clear_pending_n_1
join_pin spare_slice1_inv_3 Y eco_clear_pending_2
join_pin spare_slice1_flop QN eco_seen_n_1
join_pin spare_slice1_inv_1 A eco_seen_n_1
join_pin spare_slice1_inv_1 Y eco_seen_1
join_pin spare_slice1_mux_0 A1 eco_seen_1
join_pin spare_slice1_mux_0 A2 eco_clear_pending_n_1
foreach pin {B1 B2} { join_pin spare_slice1_mux_0 $pin eco_drop_west }
join_pin spare_slice1_mux_0 Y eco_seen_next_1
join_pin spare_slice1_flop D eco_seen_next_1

# slice 2: the sticky bit of port 2, and the OR of the bits of ports 2 and 3.
# In slices 2 and 3 the deferral's valid passes two spare gates first, which
# keep its path from the pin above the hold time at the fast corner (without
# them the flop of slice 3 missed it by 3.3 ps).
join_pin spare_slice2_nor_0 A [lindex $write_now 2]
join_pin spare_slice2_nor_0 B [lindex $block_reset 2]
join_pin spare_slice2_nor_0 Y eco_runs_2
join_pin spare_slice2_nand_1 A [lindex $defer_valid 2]
join_pin spare_slice2_nand_1 B [lindex $defer_valid 2]
join_pin spare_slice2_nand_1 Y eco_defer_valid_n_2
join_pin spare_slice2_nor_1 A eco_defer_valid_n_2
join_pin spare_slice2_nor_1 B eco_defer_valid_n_2
join_pin spare_slice2_nor_1 Y eco_defer_valid_2
join_pin spare_slice2_mux_1 A1 eco_defer_valid_2
join_pin spare_slice2_mux_1 A2 eco_runs_2
join_pin spare_slice2_mux_1 Y eco_drop_2
join_pin spare_slice2_inv_2 A eco_clear_pending_2
join_pin spare_slice2_inv_2 Y eco_clear_pending_n_2
join_pin spare_slice2_inv_3 A eco_clear_pending_n_2
join_pin spare_slice2_inv_3 Y eco_clear_pending_3
join_pin spare_slice2_flop QN eco_seen_n_2
join_pin spare_slice2_inv_1 A eco_seen_n_2
join_pin spare_slice2_inv_1 Y eco_seen_2
join_pin spare_slice2_mux_0 A1 eco_seen_2
join_pin spare_slice2_mux_0 A2 eco_clear_pending_n_2
foreach pin {B1 B2} { join_pin spare_slice2_mux_0 $pin eco_drop_2 }
join_pin spare_slice2_mux_0 Y eco_seen_next_2
join_pin spare_slice2_flop D eco_seen_next_2
join_pin spare_slice2_nand_0 A eco_seen_n_2
join_pin spare_slice2_nand_0 B eco_seen_n_3
join_pin spare_slice2_nand_0 Y eco_seen_east
join_pin spare_slice2_inv_0 A eco_seen_east
join_pin spare_slice2_inv_0 Y eco_seen_east_n

# slice 3: the sticky bit of port 3
join_pin spare_slice3_nor_0 A [lindex $write_now 3]
join_pin spare_slice3_nor_0 B [lindex $block_reset 3]
join_pin spare_slice3_nor_0 Y eco_runs_3
foreach pin {A1 A2} { join_pin spare_slice3_mux_0 $pin [lindex $defer_valid 3] }
join_pin spare_slice3_mux_0 Y eco_defer_valid_d_3
foreach pin {A1 A2} { join_pin spare_slice3_mux_1 $pin eco_defer_valid_d_3 }
join_pin spare_slice3_mux_1 Y eco_defer_valid_3
join_pin spare_slice3_nand_0 A eco_defer_valid_3
join_pin spare_slice3_nand_0 B eco_runs_3
join_pin spare_slice3_nand_0 Y eco_drop_n_3
join_pin spare_slice3_flop QN eco_seen_n_3_local
join_pin spare_slice3_nor_1 A eco_seen_n_3_local
join_pin spare_slice3_nor_1 B eco_clear_pending_3
join_pin spare_slice3_nor_1 Y eco_keep_3
join_pin spare_slice3_inv_0 A eco_keep_3
join_pin spare_slice3_inv_0 Y eco_keep_n_3
join_pin spare_slice3_nand_1 A eco_drop_n_3
join_pin spare_slice3_nand_1 B eco_keep_n_3
join_pin spare_slice3_nand_1 Y eco_seen_next_3
join_pin spare_slice3_flop D eco_seen_next_3
join_pin spare_slice3_inv_1 A eco_seen_n_3_local
join_pin spare_slice3_inv_1 Y eco_seen_3
join_pin spare_slice3_inv_2 A eco_seen_3
join_pin spare_slice3_inv_2 Y eco_seen_n_3

# any bit set, gathered west to slice 0
join_pin spare_slice1_inv_0 A eco_seen_east_n
join_pin spare_slice1_inv_0 Y eco_seen_east_1
foreach pin {A1 A2} { join_pin spare_slice1_mux_1 $pin eco_seen_1 }
foreach pin {B1 B2} { join_pin spare_slice1_mux_1 $pin eco_seen_east_1 }
join_pin spare_slice1_mux_1 Y eco_drop_flag

# STATUS bit 13 in the read data, behind the same gate as the other bits
join_pin spare_slice0_mux_0 A1 $status_select
join_pin spare_slice0_mux_0 A2 $read_gate
join_pin spare_slice0_mux_0 Y eco_status_read
join_pin spare_slice0_mux_1 A1 eco_status_read
join_pin spare_slice0_mux_1 A2 eco_drop_flag
foreach pin {B1 B2} { join_pin spare_slice0_mux_1 $pin $read_data13 }
join_pin spare_slice0_mux_1 Y eco_read_data13
join_pin _118236_ B2 eco_read_data13

# route the touched nets again, and only them
set touched [lsort -unique $touched]
foreach name $touched {
    set net [eco_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO 1: [llength $touched] nets touched: $touched"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1

set unrouted 0
foreach name $touched {
    if {[[eco_net $name] getWire] eq "NULL" && [llength [[eco_net $name] getITerms]] > 1} {
        puts "ECO 1: net $name is not routed"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco1.tcl: $unrouted touched nets are not routed"
}

# wire length of each touched net
set out [open $::env(REPORTS_DIR)/eco1_nets.tsv w]
puts $out "net\tpins\twire_um"
set dbu [$block getDbUnitsPerMicron]
foreach name $touched {
    set net [eco_net $name]
    set length 0
    if {[$net getWire] ne "NULL"} {
        set length [expr {[[$net getWire] getLength] / double($dbu)}]
    }
    puts $out [format "%s\t%d\t%.1f" $name [llength [$net getITerms]] $length]
}
close $out

foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
