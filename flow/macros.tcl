# Macro placement by port slice

source $::env(BIQ_FLOW)/slices.tcl

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Placements snap to sites in x, and in y to 2.16 um, where rows (0.27) and
# M4 tracks (0.048) meet, so every macro pin lies on a track.
set site_width 0.054
set y_grid 2.16
proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# The number that follows one of the words in a hierarchical name, as in
# u_slice2 or g_bank[1].
proc index_after {name words} {
    foreach word $words {
        if {[regexp "${word}\\\\?\\\[?(\\d+)" $name -> value]} {
            return $value
        }
    }
    error "macros.tcl: no index after [join $words { or }] in $name"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set channel 12.0
set payload_channel 8.0

# One grid step between the macros of a stack, because the pins next to the
# edges of two abutted macros stand closer than the M4 spacing rule allows.
set stack_gap $y_grid
set placed 0

# bank stacks
# The even bank's stack is mirrored, so the pins on the left edge of every
# macro face the channel between the two stacks, where the collar registers
# go. The stacks stand in the middle of the strip, which leaves bands north
# and south for the lane, scoreboard, deferral and issue registers.
set rams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    $inst getName
}]]
if {[llength $rams] != 24} {
    error "macros.tcl: [llength $rams] fakeram7_128x64 found, 24 expected"
}
foreach name $rams {
    set inst [$block findInst $name]
    lassign [size_of $inst] ram_width ram_height
    set port [index_after $name slice]
    set parity [expr {[index_after $name bank] % 2}]
    set position [index_after $name {stack ram}]
    lassign [slice_span $port] left right
    set stack_height [expr {3 * $ram_height + 2 * $stack_gap}]
    set stack_bottom [snap [expr {($core_y0 + $core_y1 - $stack_height) / 2.0}] 0 $y_grid]
    set x [snap [expr {$left + $parity * ($ram_width + $channel)}] $core_x0 $site_width]
    set y [expr {$stack_bottom + (2 - $position) * ($ram_height + $stack_gap)}]
    set orientation [expr {$parity == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr placed
}

# north band over the stacks
# Over a stack only M6 runs east-west, so the band between the stack's top and
# the core's edge is where M2 and M4 carry the dispatch, grant and wakeup
# traffic from one slice to the next. A partial blockage holds cells there to
# 40% of the band, so that their pins and local wires leave those tracks to the
# buses. At 20% the cells moved into the collar channels below and overflowed
# their M3 and M5. The blockage is soft because the band's taps are fixed.
set band_density 40
set core_top [[$block getCoreArea] yMax]
foreach name $rams {
    if {[index_after $name {stack ram}] != 0} continue
    set box [[$block findInst $name] getBBox]
    set band [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $core_top]
    $band setSoft
    $band setMaxDensity $band_density
}

# payload regfiles, facing each other at the southern edge of the sub-queue
set payloads [lsort [lmap inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
if {[llength $payloads] != 8} {
    error "macros.tcl: [llength $payloads] payload regfiles found, 8 expected"
}
foreach name $payloads {
    set inst [$block findInst $name]
    lassign [size_of $inst] payload_width payload_height
    set port [index_after $name slice]
    set half [index_after $name {payload half}]
    lassign [slice_span $port] left right
    set queue_left [expr {$left + 2 * $ram_width + $channel}]
    set pair_width [expr {2 * $payload_width + $payload_channel}]
    set pair_left [expr {($queue_left + $right - $pair_width) / 2.0}]
    set x [snap [expr {$pair_left + $half * ($payload_width + $payload_channel)}] $core_x0 $site_width]
    set y [snap $core_y0 0 $y_grid]
    if {$y < $core_y0} {
        set y [expr {$y + $y_grid}]
    }
    set orientation [expr {$half == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr placed
}

# sub-queue columns
# Between one slice's stacks and the next the sub-queue logic is also the only
# north-south path, for the payload writes and the issue buses. Cells there are
# held to 60%, so that M3, M5 and M7 keep tracks for the crossing wires.
set column_density 60
set stack_tops [lsort -real -index 0 [lmap name $rams {
    if {[index_after $name {stack ram}] != 0} continue
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box xMax] [$box yMax]
}]]
set payload_top [lindex [lsort -integer [lmap name $payloads { [[$block findInst $name] getBBox] yMax }]] end]
set core_right [[$block getCoreArea] xMax]
for {set i 1} {$i < [llength $stack_tops]} {incr i 2} {
    set west [lindex $stack_tops $i 1]
    set east [expr {$i + 1 < [llength $stack_tops] ? [lindex $stack_tops [expr {$i + 1}] 0] : $core_right}]
    # slice 1's column stops at its own edge, ahead of the middle column
    set slice_right [expr {round([lindex [slice_span [expr {$i / 2}]] 1] * [$block getDbUnitsPerMicron])}]
    if {$i + 1 < [llength $stack_tops] && $slice_right < $east} {
        set east $slice_right
    }
    set column [odb::dbBlockage_create $block $west $payload_top $east [lindex $stack_tops $i 2]]
    $column setSoft
    $column setMaxDensity $column_density
}

puts "Macro placement: $placed macros placed by slice"
