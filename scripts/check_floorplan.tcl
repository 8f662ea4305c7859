# Hold the layout and the flow's settings to the floorplan and scan targets
#
# Reads DEF (the layout to check), SYNTH_NETLIST (for the starting utilization),
# CHAINS (the scan trace) and FLOW_CONFIG. Seen to fail on a copy of the
# placed DEF with one slice macro turned to R0, and on one with scan_in[3]
# moved to the north edge.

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

# starting utilization: the synthesized cells and the macros over the core,
# as the floorplan sizes it before scan flops and buffers are added
set db [ord::get_db]
set core_area [expr {(double([$core xMax]) - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set placed [expr {$placed + double([$master getWidth]) * [$master getHeight]}]
    }
}
set synthesized 0.0
set unknown {}
if {[file exists $::env(SYNTH_NETLIST)]} {
    set netlist [open $::env(SYNTH_NETLIST)]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\($} $line -> name]} {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                lappend unknown $name
            } else {
                set synthesized [expr {$synthesized + double([$master getWidth]) * [$master getHeight]}]
            }
        }
    }
    close $netlist
    set start [expr {100.0 * $synthesized / $core_area}]
    verdict utilization [expr {abs($start - 62.0) <= 2.0 && [llength $unknown] == 0}] \
        [format "%.1f%% from synthesis (62%% within 2 points), %.1f%% in this layout%s" $start [expr {100.0 * $placed / $core_area}] \
            [expr {[llength $unknown] ? ", unknown cells: [lrange [lsort -unique $unknown] 0 4]" : ""}]]
} else {
    verdict utilization 0 "no synthesized netlist at $::env(SYNTH_NETLIST)"
}

# macros: count and keep-outs (a halo, a placement blockage, or rows cut back
# by the flow's MACRO_ROWS_HALO_X and _Y)
set config [read [open $::env(FLOW_CONFIG)]]
proc setting {config name} {
    if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S+)" $config -> value]} {
        return $value
    }
    return ""
}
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

set halo_x [setting $config MACRO_ROWS_HALO_X]
set halo_y [setting $config MACRO_ROWS_HALO_Y]
set bare {}
foreach inst [concat $rams $regfiles] {
    if {[$inst getHalo] ne "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set kept 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]
            && ([$area xMin] < [$box xMin] || [$area xMax] > [$box xMax] || [$area yMin] < [$box yMin] || [$area yMax] > [$box yMax])} {
            set kept 1
        }
    }
    if {!$kept && $halo_x ne "" && $halo_y ne "" && $halo_x > 0 && $halo_y > 0} {
        # no row may come closer than the halo, less half a site for rounding
        set kept 1
        set reach_x [expr {round(($halo_x - 0.027) * $units)}]
        set reach_y [expr {round(($halo_y - 0.027) * $units)}]
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMin] < [$box xMax] + $reach_x && [$area xMax] > [$box xMin] - $reach_x
                && [$area yMin] < [$box yMax] + $reach_y && [$area yMax] > [$box yMin] - $reach_y} {
                set kept 0
                break
            }
        }
    }
    if {!$kept} {
        lappend bare [$inst getName]
    }
}
verdict keep-outs [expr {[llength $bare] == 0}] \
    "row halo $halo_x x $halo_y um; macros without a keep-out: [llength $bare] [lrange $bare 0 3]"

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

# Columns of macros (a stack, or one payload macro) and their pairing: each
# column whose pins face east must meet one facing west across a channel.
# Returns the number of columns, the channel widths and the faults.
proc facing_columns {insts label} {
    global units
    set columns {}
    foreach inst $insts {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set lefts [lsort -integer [dict keys $columns]]
    set facing {}
    set faults {}
    set channels {}
    foreach left $lefts {
        set sides [lsort -unique [lmap inst [dict get $columns $left] { pin_side $inst }]]
        if {[llength $sides] != 1} {
            lappend faults "$label at x [expr {$left / double($units)}] mixes pin sides"
        } else {
            dict set facing $left $sides
        }
    }
    foreach left $lefts {
        if {![dict exists $facing $left] || [dict get $facing $left] ne "east"} {
            continue
        }
        set right [[lindex [dict get $columns $left] 0] getBBox]
        set right [$right xMax]
        set partner ""
        foreach other $lefts {
            if {$other >= $right && $partner eq ""} {
                set partner $other
            }
        }
        if {$partner eq "" || ![dict exists $facing $partner] || [dict get $facing $partner] ne "west"} {
            lappend faults "$label at x [expr {$left / double($units)}] faces east with no partner"
        } else {
            lappend channels [format %.1f [expr {($partner - $right) / double($units)}]]
            dict set facing $partner paired
        }
    }
    foreach left $lefts {
        if {[dict exists $facing $left] && [dict get $facing $left] eq "west"} {
            lappend faults "$label at x [expr {$left / double($units)}] faces west with no partner"
        }
    }
    return [list [llength $lefts] $channels $faults]
}
lassign [facing_columns $rams stack] stacks channels faults
verdict stacks [expr {$stacks == 8 && [llength $channels] == 4 && [llength $faults] == 0}] \
    "$stacks stacks (8) in [llength $channels] facing pairs (4), channels [join $channels {, }] um [join $faults {; }]"
lassign [facing_columns $regfiles payload] columns channels faults
verdict payloads [expr {$columns == 8 && [llength $channels] == 4 && [llength $faults] == 0}] \
    "$columns payload macros (8) in [llength $channels] facing pairs (4), channels [join $channels {, }] um [join $faults {; }]"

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
        set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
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
set top [setting $config MAX_ROUTING_LAYER]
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
