# Spare cells for a metal-only change, one group in each port slice
#
# Each group sits at the middle of its slice and holds four INVx2, two
# NAND2x1, two NOR2x1, two AO22x1 (a 2:1 mux with one of the inverters) and
# one SDFHx1, all LVT. Every input is tied low through the group's own TIELO
# cell and every output is left open. The flop's clock is on core_clk, so the
# tree builder gives it a leaf like any other flop, and it stays off the scan
# chains. Everything is named spare_*, so that a later change can tell the
# spares apart, and the gates and tie cells are dont_touch, so that repair
# neither sizes nor removes them.

source $::env(BIQ_FLOW)/slices.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_kinds {
    inv  INVx2_ASAP7_75t_L   4
    nand NAND2x1_ASAP7_75t_L 2
    nor  NOR2x1_ASAP7_75t_L  2
    mux  AO22x1_ASAP7_75t_L  2
    flop SDFHx1_ASAP7_75t_L  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set clock_net [[$block findBTerm core_clk] getNet]

lassign [core_box] x0 y0 x1 y1
set middle_y [expr {($y0 + $y1) / 2.0}]
set spares 0
set untouched {}
set tie_nets {}
for {set slice 0} {$slice < 4} {incr slice} {
    lassign [slice_span $slice] left right
    set x [expr {round(($left + $right) / 2.0 * $dbu)}]
    set y [expr {round($middle_y * $dbu)}]
    set prefix spare_slice$slice

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend untouched ${prefix}_tie
    lappend tie_nets ${prefix}_low

    foreach {kind master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares.tcl: no cell $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$count > 1 ? "${prefix}_${kind}_$index" : "${prefix}_$kind"}]
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$kind ne "flop"} {
                lappend untouched $name
            }
            incr spares
        }
    }
}
global_connect
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets $tie_nets]
detailed_placement
check_placement -verbose
puts "Spare cells: $spares in 4 slices, each group tied low by its own TIELO"
