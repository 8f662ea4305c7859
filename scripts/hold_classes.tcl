# Hold buffers added at the clock-tree stage, by the paths they serve
#
# A hold buffer is a cell named hold* of DB_IN that is not listed in EARLIER. Its
# endpoints are found by tracing forward through combinational cells to
# register and macro inputs and output ports, and its startpoints by tracing
# back to register and macro outputs and input ports. The first class that
# fits counts it:
#   scan    every endpoint is a scan input (SI) and every startpoint a register
#   port    a startpoint is an input port or an endpoint an output port
#   macro   an endpoint is a macro pin or a startpoint a macro output
#   other   the rest
# Writes the table to stdout and one row a buffer to OUT (TSV).

read_db $::env(DB_IN)
set block [ord::get_db_block]

# With NAMES_ONLY set, only the hold* names of DB_IN are written to OUT, as
# the list of earlier buffers for a later stage.
if {[info exists ::env(NAMES_ONLY)]} {
    set out [open $::env(OUT) w]
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { puts $out [$inst getName] }
    }
    close $out
    exit 0
}
set earlier {}
foreach name [split [string trim [read [open $::env(EARLIER)]]] "\n"] {
    dict set earlier $name 1
}

proc is_register {inst} {
    regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

proc is_macro {inst} {
    [$inst getMaster] isBlock
}

proc is_stop {inst} {
    expr {[is_register $inst] || [is_macro $inst]}
}

# A trace gives up after this many pins and is then marked wide.
set limit 4000

# endpoints below a net: list of {kind name}, kind reg_si, reg, macro or port
proc endpoints {net} {
    global limit
    set found {}
    set queue [list $net]
    set seen [dict create [$net getId] 1]
    set visited 0
    while {[llength $queue] && $visited < $limit} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr visited
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_macro $inst]} {
                lappend found [list macro [$inst getName]/$pin]
            } elseif {[is_register $inst]} {
                lappend found [list [expr {$pin eq "SI" ? "reg_si" : "reg"}] [$inst getName]/$pin]
            } else {
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal]} continue
                    set next [$out getNet]
                    if {$next eq "NULL" || [dict exists $seen [$next getId]]} continue
                    dict set seen [$next getId] 1
                    lappend queue $next
                }
            }
        }
    }
    list $found [expr {[llength $queue] > 0}]
}

# startpoints above a net: list of {kind name}, kind reg, macro or port
proc startpoints {net} {
    global limit
    set found {}
    set queue [list $net]
    set seen [dict create [$net getId] 1]
    set visited 0
    while {[llength $queue] && $visited < $limit} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr visited
            set inst [$iterm getInst]
            if {[is_macro $inst]} {
                lappend found [list macro [$inst getName]/[[$iterm getMTerm] getName]]
            } elseif {[is_register $inst]} {
                lappend found [list reg [$inst getName]]
            } else {
                foreach in [$inst getITerms] {
                    if {![$in isInputSignal]} continue
                    set next [$in getNet]
                    if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getId]]} continue
                    dict set seen [$next getId] 1
                    lappend queue $next
                }
            }
        }
    }
    list $found [expr {[llength $queue] > 0}]
}

proc kinds {points} {
    lsort -unique [lmap point $points { lindex $point 0 }]
}

set classes {scan port macro other}
foreach class $classes { set count($class) 0 }
set wide 0
set mixed 0
set out [open $::env(OUT) w]
puts $out "buffer\tclass\tendpoints\tstartpoints\tfirst_endpoint\tfirst_startpoint"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [dict exists $earlier $name]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    lassign [endpoints $output] ends ends_wide
    lassign [startpoints $input] starts starts_wide
    if {$ends_wide || $starts_wide} { incr wide }
    set end_kinds [kinds $ends]
    set start_kinds [kinds $starts]
    if {$end_kinds eq "reg_si" && $start_kinds eq "reg"} {
        set class scan
    } elseif {"port" in $start_kinds || "port" in $end_kinds} {
        set class port
    } elseif {"macro" in $start_kinds || "macro" in $end_kinds} {
        set class macro
    } else {
        set class other
    }
    if {[llength $end_kinds] > 1 || [llength $start_kinds] > 1} { incr mixed }
    incr count($class)
    puts $out [join [list $name $class [llength $ends] [llength $starts] \
        [lindex $ends 0 1] [lindex $starts 0 1]] "\t"]
}
close $out

set total 0
foreach class $classes { incr total $count($class) }
foreach class $classes {
    puts [format "hold class %-6s %6d %5.1f%%" $class $count($class) [expr {100.0 * $count($class) / max($total, 1)}]]
}
puts "hold buffers $total, with more than one kind of endpoint or startpoint $mixed, traces cut at $limit pins $wide"
