# Hold the layout and the flow's settings to the floorplan and scan targets
#
# Reads DEF (the last layout), FLOORPLAN_DEF (the layout before placement, for
# the starting utilization), CHAINS (the scan trace) and FLOW_CONFIG. Seen to
# fail on a copy of the placed DEF with one slice macro turned to R0, and on
# one with scan_in[3] moved to the north edge.

source [file dirname [info script]]/read_layout.tcl

set failures 0
set items 0
proc verdict {item passed detail} {
    global failures items
    incr items
    if {!$passed} {
        incr failures
    }
    puts [format "check-floorplan: %-12s %s  %s" $item [expr {$passed ? "pass" : "FAIL"}] $detail]
}

set units [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

# outline: 4:1, long side east-west
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$width / $height}]
verdict outline [expr {abs($aspect - 4.0) <= 0.1}] [format "die %.2f x %.2f um, %.3f:1 (4:1 within 0.1)" $width $height $aspect]

# starting utilization, from the layout before placement
proc utilization {block} {
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $cells / ((double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin]))}]
}
set placed [utilization $block]
if {[info exists ::env(FLOORPLAN_DEF)] && [file exists $::env(FLOORPLAN_DEF)]} {
    set reader [odb::dbDatabase_create]
    odb::read_lef $reader $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fake*.lef] {
        odb::read_lef $reader $lef
    }
    set start [utilization [[odb::read_def [$reader getTech] $::env(FLOORPLAN_DEF)] getBlock]]
    verdict utilization [expr {abs($start - 62.0) <= 2.0}] \
        [format "%.1f%% at the floorplan (62%% within 2 points), %.1f%% now" $start $placed]
} else {
    verdict utilization 0 "no floorplan DEF (FLOORPLAN_DEF) to measure the starting utilization; [format %.1f $placed]% now"
}

# macros: count, keep-outs, stacks facing their channels
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram7_128x64"} {
        lappend rams $inst
    } elseif {[string match fakeregfile_* $name]} {
        lappend regfiles $inst
    }
}
verdict macros [expr {[llength $rams] == 24 && [llength $regfiles] == 8}] \
    "[llength $rams] slice macros (24), [llength $regfiles] payload macros (8)"

set blockages [$block getBlockages]
set bare {}
foreach inst [concat $rams $regfiles] {
    if {[$inst getHalo] ne "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set covered 0
    foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]
            && ([$area xMin] < [$box xMin] || [$area xMax] > [$box xMax] || [$area yMin] < [$box yMin] || [$area yMax] > [$box yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend bare [$inst getName]
    }
}
verdict keep-outs [expr {[llength $bare] == 0}] \
    "macros without a halo or placement blockage: [llength $bare] [lrange $bare 0 3]"

# The side of a macro that its signal pins are on, east or west.
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
    }
    set box [$inst getBBox]
    if {$count == 0} {
        return none
    }
    return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

# stacks: slice macros that share a column
set columns {}
foreach inst $rams {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
}
set faults {}
set channels {}
set lefts [lsort -integer [dict keys $columns]]
foreach left $lefts {
    set sides {}
    foreach inst [dict get $columns $left] {
        lappend sides [pin_side $inst]
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        lappend faults "stack at x [um $left] mixes pin sides"
        continue
    }
    dict set facing $left $sides
}
foreach left $lefts {
    if {![dict exists $facing $left]} {
        continue
    }
    set inst [lindex [dict get $columns $left] 0]
    set right [[$inst getBBox] xMax]
    if {[dict get $facing $left] eq "east"} {
        # the next stack east must face west across the channel
        set partner {}
        foreach other $lefts {
            if {$other >= $right && $partner eq ""} {
                set partner $other
            }
        }
        if {$partner eq "" || ![dict exists $facing $partner] || [dict get $facing $partner] ne "west"} {
            lappend faults "stack at x [um $left] faces east with no stack facing it"
        } else {
            lappend channels [format %.1f [um [expr {$partner - $right}]]]
        }
    } else {
        set partner {}
        foreach other $lefts {
            set inst [lindex [dict get $columns $other] 0]
            if {[[$inst getBBox] xMax] <= $left} {
                set partner $other
            }
        }
        if {$partner eq "" || ![dict exists $facing $partner] || [dict get $facing $partner] ne "east"} {
            lappend faults "stack at x [um $left] faces west with no stack facing it"
        }
    }
}
verdict orientation [expr {[llength $faults] == 0 && [llength $lefts] == 8}] \
    "[llength $lefts] stacks (8), channels [join $channels {, }] um; [join $faults {; }]"

# pins by edge
proc expected_side {name} {
    switch -regexp -- $name {
        {^(disp_|credit_|core_clk$|core_rst_n$)} { return north }
        {^(issue_|defer_|load_)} { return south }
        {^ret_} { return east }
        {^(s_axi_|axi_clk$|axi_rst_n$|scan_|test_mode$|mbist_)} { return west }
    }
    return unknown
}
set wrong {}
set checked 0
set lane_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set side north
    foreach {edge distance} $distances {
        if {$distance < [dict get $distances $side]} {
            set side $edge
        }
    }
    incr checked
    if {$side ne [expected_side $name]} {
        lappend wrong "$name on $side"
    }
    if {$name in {core_clk core_rst_n}} {
        set share [expr {($x - [$die xMin]) / double([$die xMax] - [$die xMin])}]
        if {$share < 1.0 / 3 || $share > 2.0 / 3} {
            lappend wrong [format "%s at %.0f%% of the north edge, not in its middle third" $name [expr {100 * $share}]]
        }
    }

    # issue and deferral lanes by port, west to east
    if {[regexp {^(issue_uop|defer_uop|issue_valid|defer_valid)\[(\d+)\]$} $name -> bus bit]} {
        set width [dict get {issue_uop 180 defer_uop 170 issue_valid 1 defer_valid 1} $bus]
        dict lappend lane_x $bus,[expr {$bit / $width}] $x
    }
}
foreach bus {issue_uop defer_uop issue_valid defer_valid} {
    set previous -1e12
    for {set port 0} {$port < 4} {incr port} {
        if {![dict exists $lane_x $bus,$port]} {
            lappend wrong "$bus port $port has no pins"
            continue
        }
        set xs [dict get $lane_x $bus,$port]
        set mean [expr {([join $xs +]) / double([llength $xs])}]
        if {$mean <= $previous} {
            lappend wrong "$bus port $port lies west of port [expr {$port - 1}]"
        }
        set previous $mean
    }
}
verdict pins [expr {[llength $wrong] == 0 && $checked > 0}] \
    "$checked signal pins, [llength $wrong] misplaced [lrange $wrong 0 5]"

# scan chains, from the trace
set file [open $::env(CHAINS)]
gets $file
set lengths {}
while {[gets $file line] >= 0} {
    lappend lengths [lindex [split $line "\t"] 1]
}
close $file
set longest [tcl::mathfunc::max 0 {*}$lengths]
verdict chains [expr {[llength $lengths] == 32 && $longest <= 500}] \
    "[llength $lengths] chains (32), longest $longest flops (500)"

# routing layers: the flow's setting, pins and signal wires on M1 to M7
set config [read [open $::env(FLOW_CONFIG)]]
set top none
regexp -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $config -> top
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[regexp {^M(\d+)$} $layer -> level] && $level > 7 && [$bterm getSigType] ni {POWER GROUND}} {
                lappend high "pin [$bterm getName] on $layer"
            }
        }
    }
}
set routed 0
set text [open $::env(DEF)]
set section none
while {[gets $text line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line -> section]} {
        continue
    }
    if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
        set section none
        continue
    }
    if {$section eq "NETS"} {
        foreach {match layer level} [regexp -all -inline {(?:ROUTED|NEW)\s+(M(\d+))} $line] {
            incr routed
            if {$level > 7 && [llength $high] < 20} {
                lappend high "wire on $layer"
            }
        }
    }
}
close $text
verdict layers [expr {$top eq "M7" && [llength $high] == 0}] \
    "MAX_ROUTING_LAYER $top (M7), $routed signal wire segments read, [llength $high] above M7 [lrange $high 0 3]"

puts "check-floorplan: [expr {$failures ? "FAIL" : "PASS"}], $failures of $items items failed"
