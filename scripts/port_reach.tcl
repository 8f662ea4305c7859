# Distance from each signal pin to the first cell behind it that is not a buffer
#
# An input is traced forward through buffers and inverters to the inputs of
# other cells, and an output back through them to its driver. The distance
# is Manhattan, from the pin's centre to the farthest such cell's centre, in
# um. Writes one row a pin to OUT and a summary by port group to stdout.

read_db $::env(DB_IN)
set block [ord::get_db_block]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc is_buffer {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

set out [open $::env(OUT) w]
puts $out "pin\tdirection\tdistance_um\tcell\tmaster"
set rows 0
set unloaded [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} continue
    lassign [centre [$bterm getBBox]] pin_x pin_y

    # breadth-first through buffers and inverters
    set farthest -1.0
    set cell "-"
    set master "-"
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
                if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_buffer [$inst getMaster]]} {
                    foreach other [$inst getITerms] {
                        set through [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                        if {!$through} continue
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [dict exists $seen [$other_net getName]]} continue
                        dict set seen [$other_net getName] 1
                        lappend next $other_net
                    }
                    continue
                }
                lassign [centre [$inst getBBox]] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance > $farthest} {
                    set farthest $distance
                    set cell [$inst getName]
                    set master [[$inst getMaster] getName]
                }
            }
        }
        set frontier $next
    }
    # reserved input bits have no load
    regsub {\[\d+\]$} [$bterm getName] {} group
    if {$farthest < 0} {
        puts $out [format "%s\t%s\t-\tnone\t-" [$bterm getName] $direction]
        dict incr unloaded $group
        continue
    }
    puts $out [format "%s\t%s\t%.1f\t%s\t%s" [$bterm getName] $direction $farthest $cell $master]
    dict lappend by_group $group $farthest
    incr rows
}
close $out

puts [format "%-16s %5s %9s %9s" group pins "mean um" "max um"]
foreach group [lsort [dict keys $by_group]] {
    set values [dict get $by_group $group]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "%-16s %5d %9.1f %9.1f" $group [llength $values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
}
dict for {group count} $unloaded {
    puts "$group: $count pins without a load"
}
puts "port reach: $rows pins"
