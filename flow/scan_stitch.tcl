# Scan stitching by location after global placement

set block [ord::get_db_block]

# Chain 31 takes the axi_clk flops, so no chain crosses between clocks.
set chains 32
set axi_chain 31
set longest 500

# scan flops by clock, with their centres
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set axi_names {}
foreach cell [all_registers -clock axi_clk -cells] {
    dict set axi_names [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    if {[dict exists $axi_names [$inst getName]]} {
        lappend axi_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}

set core_chains [expr {$chains - 1}]
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
if {$per_chain > $longest || [llength $axi_flops] > $longest} {
    error "scan_stitch.tcl: [llength $core_flops] core_clk and [llength $axi_flops] axi_clk flops do not fit chains of $longest"
}

# order: core_clk flops in vertical strips from west to east, run north to
# south and back in turn
set order {}
set core_flops [lsort -integer -index 1 $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set direction [expr {$chain % 2 ? "-increasing" : "-decreasing"}]
    lappend order $chain [lmap flop [lsort -integer $direction -index 2 $strip] { lindex $flop 0 }]
}
lappend order $axi_chain [lmap flop [lsort -integer -decreasing -index 2 $axi_flops] { lindex $flop 0 }]

# Remove a driver that no longer drives anything, and whatever only fed it,
# such as the tie cell and port buffer that held a scan output low.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_driver $input }
}

# Every switching port has a buffer of its own, placed at the pin.
proc place_at_pin {block buffer bterm} {
    set master [$buffer getMaster]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc new_net {block name} {
    set suffix ""
    while {[$block findNet "$name$suffix"] ne "NULL"} { append suffix _1 }
    odb::dbNet_create $block "$name$suffix"
}

# Buffers and chain nets are named without the port's brackets (scan_in_3_buffer),
# because a bracket inside a name is read back from the parasitics as a
# different object, which leaves the chain's first wire unannotated.
proc flat_name {name} {
    string map {[ _ ] ""} $name
}

proc scan_input {block name} {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net $block $name]
        $bterm connect $port_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_L] "[flat_name $name]_buffer"]
    set chain_net [new_net $block "[flat_name $name]_chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
    place_at_pin $block $buffer $bterm
    return $chain_net
}

proc scan_output {block name chain_net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_driver $old
    }
    set port_net [new_net $block $name]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_L] "[flat_name $name]_buffer"]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    place_at_pin $block $buffer $bterm
}

# stitch
# SDFH has only QN, so the shifted data is inverted at every stage.
set stitched 0
foreach {chain flops} $order {
    set previous [scan_input $block "scan_in\[$chain\]"]
    foreach inst $flops {
        set shift_in [$inst findITerm SI]
        if {[$shift_in getNet] ne "NULL"} { $shift_in disconnect }
        $shift_in connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [new_net $block "[$inst getName]_shift"]
            $output connect $previous
        }
        incr stitched
    }
    scan_output $block "scan_out\[$chain\]" $previous
    puts [format "Scan chain %2d: %3d flops" $chain [llength $flops]]
}
puts "Scan stitching: $stitched flops on $chains chains"
