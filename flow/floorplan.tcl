# Outline: fixed at RTL freeze, from the synthesized cell area and the macros
# at the planned utilization

# The stage's own setup repair runs after this script without the list of
# cells to avoid, so the list is set here. Otherwise repair swaps flops to
# other flavours and picks cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# 4:1 with the long side east-west, on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set utilization $::env(CORE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set rows [expr {int(ceil(sqrt($core_area / 4.0) / $row_height))}]
set sites [expr {int(ceil(4.0 * $rows * $row_height / $site_width))}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, at %s%% a core of %.0f um2, %.3f x %.3f um" \
    $cell_area $macro_area $utilization $core_area [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# The frozen outline (specification, outline) stands in BIQ_CORE_WIDTH and
# BIQ_CORE_HEIGHT, on whole sites and rows. Without them the formula's
# outline is taken, as before the freeze.
if {[info exists ::env(BIQ_CORE_WIDTH)] && $::env(BIQ_CORE_WIDTH) ne ""} {
    set rows [expr {round($::env(BIQ_CORE_HEIGHT) / $row_height)}]
    set sites [expr {round($::env(BIQ_CORE_WIDTH) / $site_width)}]
    if {abs($rows * $row_height - $::env(BIQ_CORE_HEIGHT)) > 1e-6 || abs($sites * $site_width - $::env(BIQ_CORE_WIDTH)) > 1e-6} {
        error "floorplan.tcl: the outline $::env(BIQ_CORE_WIDTH) x $::env(BIQ_CORE_HEIGHT) um is not on whole sites and rows"
    }
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $rows $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
