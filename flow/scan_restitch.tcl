# Scan chains stitched again in clock-tree order, once the tree is built
#
# The chains stitched by location after global placement cross between leaf
# buffers at random, and a shift path whose capture flop is clocked later than
# its launch flop needs hold buffers on SI. Here the flops of one leaf net stay
# together, chains take whole leaf nets from west to east, and along a chain
# the clock arrives later at each launch flop than at the flop it feeds, as
# far as the leaf nets allow. The ports, their buffers and chain 31 for the
# axi_clk flops stay as stitched; the reset synchronizer stages were never
# swapped and stay out.

set block [ord::get_db_block]
set chains 32
set axi_chain 31
set longest 500

# clock arrival at a flop at the fast corner, where hold is repaired
proc restitch_arrival {inst} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins [$inst getName]/CLK]]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "scan_restitch.tcl: no clock arrival at [$inst getName]/CLK"
    }
    return $late
}

# scan flops by leaf net, with their arrival and centre
set axi_names {}
foreach cell [all_registers -clock axi_clk -cells] {
    dict set axi_names [[sta::sta_to_db_inst $cell] getName] 1
}
set leaves [dict create]
set axi_flops {}
set core_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set flop [list $inst [restitch_arrival $inst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $axi_names [$inst getName]]} {
        lappend axi_flops $flop
        continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $flop
    incr core_count
}

set core_chains [expr {$chains - 1}]
set per_chain [expr {($core_count + $core_chains - 1) / $core_chains}]
if {$per_chain > $longest || [llength $axi_flops] > $longest} {
    error "scan_restitch.tcl: $core_count core_clk and [llength $axi_flops] axi_clk flops do not fit chains of $longest"
}

# leaf nets from west to east by their mean x, flops of a leaf latest first
set groups {}
dict for {leaf flops} $leaves {
    set sum 0
    foreach flop $flops { incr sum [lindex $flop 2] }
    lappend groups [list [expr {double($sum) / [llength $flops]}] [lsort -real -decreasing -index 1 $flops]]
}
set groups [lsort -real -index 0 $groups]

# Fill the chains in that order. A leaf net that does not fit is split, and
# its later flops start the next chain.
set members {}
set chain 0
set filled 0
foreach group $groups {
    foreach flop [lindex $group 1] {
        if {$filled == $per_chain} {
            incr chain
            set filled 0
        }
        dict lappend members $chain $flop
        incr filled
    }
}

# Along a chain each leaf net keeps its flops latest first. The chain starts
# on the leaf net of latest mean arrival and goes on to the nearest leaf net
# that is not more than restitch_tolerance later than the one it leaves, or
# the nearest of all where none is. The tolerance is well inside a flop's
# clock-to-QN at the fast corner, and saves the wire that a strict order by
# arrival spends crossing the strip.
set ::restitch_tolerance 5.0

proc restitch_order {flops} {
    set by_leaf [dict create]
    foreach flop $flops {
        dict lappend by_leaf [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
    }
    set runs {}
    dict for {leaf group} $by_leaf {
        set arrival 0.0
        set x 0
        set y 0
        foreach flop $group {
            set arrival [expr {$arrival + [lindex $flop 1]}]
            incr x [lindex $flop 2]
            incr y [lindex $flop 3]
        }
        set count [llength $group]
        lappend runs [list [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}] $group]
    }

    set runs [lsort -real -decreasing -index 0 $runs]
    set run [lindex $runs 0]
    set runs [lrange $runs 1 end]
    set order [lmap flop [lindex $run 3] { lindex $flop 0 }]
    while {[llength $runs]} {
        lassign $run arrival x y
        set best -1
        set best_distance 0
        set best_later 1
        set index 0
        foreach next $runs {
            set later [expr {[lindex $next 0] > $arrival + $::restitch_tolerance}]
            set distance [expr {abs([lindex $next 1] - $x) + abs([lindex $next 2] - $y)}]
            if {$best < 0 || $later < $best_later || ($later == $best_later && $distance < $best_distance)} {
                set best $index
                set best_distance $distance
                set best_later $later
            }
            incr index
        }
        set run [lindex $runs $best]
        set runs [lreplace $runs $best $best]
        lappend order {*}[lmap flop [lindex $run 3] { lindex $flop 0 }]
    }
    return $order
}

set order {}
dict for {chain flops} $members {
    lappend order $chain [restitch_order $flops]
}
lappend order $axi_chain [restitch_order $axi_flops]

# Remove a buffer or inverter that no longer drives anything, and any such
# cell that only fed it; repair may have put them between a flop and SI.
proc restitch_remove_dead {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
    set input ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne ""} { restitch_remove_dead $block $input }
}

# The net that feeds a chain's first SI, found from its scan_in port through
# the port buffer and whatever repair put after it.
proc restitch_head {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { set next [$out getNet] }
                }
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    error "scan_restitch.tcl: no SI found behind scan_in\[$chain\]"
}

# The pin that the last flop's QN feeds on the way to scan_out: the input
# of the first buffer or inverter after the flop, or the port itself. Synthesis
# and repair let the way out share a flop's inverter or buffer with the logic,
# so the walk stops at the first net that has other loads: cutting behind it
# would take that logic off its flop.
proc restitch_tail {block chain} {
    set toward [$block findBTerm "scan_out\[$chain\]"]
    set net [$toward getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$driver eq "NULL"} break
        if {[string match SDFH* [[$driver getMaster] getName]] || $loads > 1} {
            return $toward
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set toward $iterm }
        }
        set net [$toward getNet]
    }
    error "scan_restitch.tcl: no flop found ahead of scan_out\[$chain\]"
}

# unhook every SI and every chain's way out
set old_nets [dict create]
set heads [dict create]
set tails [dict create]
foreach {chain flops} $order {
    dict set heads $chain [restitch_head $block $chain]
    dict set tails $chain [restitch_tail $block $chain]
}
foreach {chain flops} $order {
    set tail [dict get $tails $chain]
    foreach inst $flops {
        set shift_in [$inst findITerm SI]
        set net [$shift_in getNet]
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] 1
            $shift_in disconnect
        }
    }
    dict set old_nets [[$tail getNet] getName] 1
    $tail disconnect
}

# stitch
set stitched 0
foreach {chain flops} $order {
    set previous [dict get $heads $chain]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_shift"]
            [$inst findITerm QN] connect $previous
        }
        incr stitched
    }
    [dict get $tails $chain] connect $previous
    puts [format "Scan restitch: chain %2d, %3d flops" $chain [llength $flops]]
}

set removed 0
set before [llength [$block getInsts]]
foreach name [dict keys $old_nets] {
    restitch_remove_dead $block $name
}
set removed [expr {$before - [llength [$block getInsts]]}]
puts "Scan restitch: $stitched flops on $chains chains, $removed buffers and inverters left without load removed"
