# Port slices, west to east 0..3, shared by the pin and macro placement

# The west end keeps room for the AXI slave, the registers and the MBIST
# controller, the east end for the retire inputs.
set ::west_reserve 14.0
set ::east_reserve 4.0

proc core_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }
}

# The scoreboard and the dispatch lanes serve every slice and hold about as
# many cells as one slice. They get a column of their own between slices 1
# and 2. Without it they filled slice 1's sub-queue column, that sub-queue
# moved west of its own stacks, and its wires overflowed global routing under
# them. A 46 um column, whose area per cell would match a slice's, left the
# slices 3 tracks short of global routing. At 36 um one track stayed over on a
# vertical gcell edge inside the column, where the dispatch and scoreboard
# wires run north-south between the pins and the slices; 40 um gives the
# column 11% more vertical tracks, and global routing ends with none over.
set ::middle_width 40.0

proc slice_span {port} {
    lassign [core_box] x0 y0 x1 y1
    set width [expr {($x1 - $x0 - $::west_reserve - $::east_reserve - $::middle_width) / 4.0}]
    set left [expr {$x0 + $::west_reserve + $port * $width + ($port >= 2 ? $::middle_width : 0.0)}]
    list $left [expr {$left + $width}]
}

proc middle_span {} {
    list [lindex [slice_span 1] 1] [lindex [slice_span 2] 0]
}
