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

proc slice_span {port} {
    lassign [core_box] x0 y0 x1 y1
    set width [expr {($x1 - $x0 - $::west_reserve - $::east_reserve) / 4.0}]
    set left [expr {$x0 + $::west_reserve + $port * $width}]
    list $left [expr {$left + $width}]
}
