# Well taps and row ends

set tap_master $::env(TAP_CELL_NAME)
set reach 30.0

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $tap_master]
set tap_width [$master getWidth]

# A cell must lie within 30 um of a tap along its row. A short row piece
# (in a collar channel, say) can be left with a longer gap, and gets a tap here.

# tap centres by row
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && [[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

set limit [expr {round($reach * $dbu)}]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set centres [expr {[dict exists $taps $y] ? [lsort -integer [dict get $taps $y]] : {}}]

    # stretches of the row that no tap reaches
    set gaps {}
    set from [$box xMin]
    foreach centre $centres {
        if {$centre - $limit > $from} { lappend gaps [list $from [expr {$centre - $limit}]] }
        set from [expr {max($from, $centre + $limit)}]
    }
    if {$from < [$box xMax]} { lappend gaps [list $from [$box xMax]] }

    foreach gap $gaps {
        lassign $gap from to
        while {$from < $to} {
            set x [expr {min($from + $limit, $to) - $tap_width / 2}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            set x [expr {min(max($x, [$box xMin]), [$box xMax] - $tap_width)}]
            set tap [odb::dbInst_create $block $master "TAP_fill_$added"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x $y
            $tap setPlacementStatus FIXED
            set from [expr {$x + $tap_width / 2 + $limit}]
            incr added
        }
    }
}
puts "Taps: $added added where a row had no tap within $reach um"
