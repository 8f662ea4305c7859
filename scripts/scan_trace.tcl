# Trace every scan chain of a layout from scan_in[i] to its scan output
#
# Writes OUT/chains.tsv (one row a chain, with its length, inversion and the
# clocks of its flops), OUT/flops.tsv (flop counts) and OUT/netlist.v for the
# shift simulation. A chain passes through buffers and inverters between
# flops. It was seen to fail on a layout whose chain had one SI pin cut.

source [file dirname [info script]]/read_layout.tcl
set out $::env(OUT)

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc is_scan_flop {master} {
    return [regexp {^SDF[HL]x} $master]
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The port that clocks a pin, through the clock tree's buffers and gates.
proc clock_root {net} {
    global clock_roots
    set start $net
    if {[info exists clock_roots($start)]} {
        return $clock_roots($start)
    }
    for {set depth 0} {$depth < 200} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set clock_roots($start) [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next NULL
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    set clock_roots($start) unknown
    return unknown
}

# The chain's next stops from a net: SI pins and scan output ports, reached
# through repeaters. Each stop is {kind object inversions}.
proc next_stops {net inversions} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
            lappend stops [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [master_of $iterm]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend stops [list flop [$iterm getInst] $inversions]
        } elseif {[is_repeater $master]} {
            set next [output_net [$iterm getInst]]
            if {$next ne "NULL"} {
                set flip [expr {[string match {*INV*} $master] ? 1 : 0}]
                lappend stops {*}[next_stops $next [expr {$inversions + $flip}]]
            }
        }
    }
    return $stops
}

# chains
set rows {}
set chained 0
set broken 0
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend inputs [list $index $bterm]
    }
}
foreach entry [lsort -integer -index 0 $inputs] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set clocks {}
    set first -
    set last -
    set end -
    while {$net ne "NULL"} {
        set stops [next_stops $net $inversions]
        if {[llength $stops] != 1} {
            puts "scan_trace: chain $index forks or breaks after $length flops ([llength $stops] next stops)"
            set end broken
            incr broken
            break
        }
        lassign [lindex $stops 0] kind object inversions
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        incr length
        set name [$object getName]
        if {$first eq "-"} {
            set first $name
        }
        set last $name
        set clock_pin [$object findITerm CLK]
        set root [clock_root [$clock_pin getNet]]
        if {$root ni $clocks} {
            lappend clocks $root
        }
        # QN outputs invert the shifted data
        set output [$object findITerm QN]
        if {$output ne "NULL"} {
            incr inversions
        } else {
            set output [$object findITerm Q]
        }
        set net [$output getNet]
        if {$length > 100000} {
            puts "scan_trace: chain $index loops"
            set end loop
            incr broken
            break
        }
    }
    incr chained $length
    lappend rows [join [list $index $length [expr {$inversions % 2}] [join $clocks ,] $end $first $last] "\t"]
}

set file [open $out/chains.tsv w]
puts $file [join {chain length inverted clocks end first last} "\t"]
foreach row $rows {
    puts $file $row
}
close $file

# flop counts
# Spare flops (spare_*) belong on no chain, so they are counted apart.
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[is_scan_flop $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
set file [open $out/flops.tsv w]
puts $file "scan_flops\t$scan_flops"
puts $file "chained_flops\t$chained"
puts $file "spare_flops\t$spare_flops"
puts $file "plain_flops\t[llength $plain_flops]"
puts $file "plain_flop_names\t[join [lsort $plain_flops] ,]"
close $file

write_verilog -remove_cells $physical_masters $out/netlist.v
puts "scan_trace: [llength $rows] chains, $chained of $scan_flops scan flops, $broken broken"
