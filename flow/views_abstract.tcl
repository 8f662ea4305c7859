# Abstract and constraints of the routed block

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
set views $::env(VIEWS)
set block [ord::get_db_block]

# abstract
# M1 to M7 are blocked over the whole block. M8 and M9 carry the chip's
# straps, so they are blocked only where the block has its own metal: the
# M8 straps, and on M9 nothing but the supply pins.
set raw $views/bellatrix_iq.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set units [$block getDefUnits]
set strap_rects {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend strap_rects [format "     RECT  %g %g %g %g ;" \
                [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        }
    }
}
if {![llength $strap_rects]} {
    error "views_abstract: the block has no M8 straps"
}

set source [open $raw]
set lines [split [read $source] "\n"]
close $source
set out [open $views/bellatrix_iq.lef w]
set in_obs 0
set skip_layer 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
        puts $out "    LAYER M8 ;"
        puts $out [join [lsort -unique $strap_rects] "\n"]
        set in_obs 0
        set skip_layer 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set skip_layer [expr {$layer in {M8 M9}}]
    }
    if {!$skip_layer} {
        puts $out $line
    }
}
close $out
file delete $raw

# constraints of every mode, as the timer reads them on the routed block at
# the slow corner, so that each port budget names its reference register
read_spef $views/bellatrix_iq_slow.spef
set ::clock_tree_built 1
foreach mode {func mbist shift} {
    set_mode $mode
    set ::env(BIQ_SDC_MODE) $mode
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
foreach mode {func mbist shift} {
    write_sdc -mode $mode -no_timestamp $views/bellatrix_iq_$mode.sdc
}
