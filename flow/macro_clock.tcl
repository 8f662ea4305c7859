# Macro clock lead: the macros' clock pins are hung on the register tree
# ahead of their collar registers.
#
# The specification's clock structure has each macro clocked about 60 ps
# before the registers that drive its inputs, at the slow corner. The lead
# pays the macros' 50 ps hold time without delay cells, and the flop-to-macro
# paths have the setup slack to give. The tree builder gives every macro
# clock pin a leaf buffer of its own. That buffer stays where it is, and a
# tap buffer is put in front of it, next to the driver of a net further up
# the tree: the net whose arrival brings the pin closest to 60 ps ahead of
# the mean arrival at its collar registers. The tap buffer is small, so the
# net it taps, and the registers below that net, barely slow down; the long
# wire to the macro hangs on the tap. The lead shrinks at the fast corner: it
# is reported there too, with the least lead of all pins.

set ::macro_clock_lead 60.0
set ::macro_clock_pins {clk rclk wclk}
set ::macro_clock_tap_cell BUFx4_ASAP7_75t_L
# a first guess of the tap buffer's delay at the slow corner, which the
# rounds below replace by measurement
set ::macro_clock_tap_delay 20.0

proc macro_clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "macro_clock.tcl: no rising clock arrival at [get_full_name $pin] ($scene)"
    }
    return $late
}

proc macro_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc macro_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
            return $iterm
        }
    }
    error "macro_clock.tcl: [$inst getName] has no input pin"
}

proc macro_clock_is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc macro_clock_is_register {inst} {
    regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

# Registers that drive the macro's data, address and enable pins, directly
# or through buffers and inverters.
proc macro_collar_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getName] in $::macro_clock_pins} continue
        set net [$iterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 12} {incr depth} {
            set driver [macro_clock_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[macro_clock_is_register $inst]} {
                dict set registers [$inst getName] $inst
                break
            }
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
            set net [[macro_clock_input $inst] getNet]
        }
    }
    dict values $registers
}

proc macro_collar_arrival {registers scene} {
    set sum 0.0
    foreach register $registers {
        set sum [expr {$sum + [macro_clock_arrival [get_pins [$register getName]/CLK] $scene]}]
    }
    expr {$sum / [llength $registers]}
}

proc macro_clock_driver_location {net fallback} {
    set driver [macro_clock_driver $net]
    if {$driver eq "NULL"} {
        return $fallback
    }
    set box [[$driver getInst] getBBox]
    list [$box xMin] [$box yMin]
}

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::macro_clock_tap_cell]
if {$tap_master eq "NULL"} {
    error "macro_clock.tcl: no cell $::macro_clock_tap_cell"
}
set moves {}
set taps 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set collars [macro_collar_registers $macro]
    if {![llength $collars]} {
        error "macro_clock.tcl: no collar register found for [$macro getName]"
    }
    set target [expr {[macro_collar_arrival $collars slow] - $::macro_clock_lead}]
    foreach pin_name $::macro_clock_pins {
        set clock_iterm [$macro findITerm $pin_name]
        if {$clock_iterm eq "NULL"} continue
        set pin_label "[$macro getName]/$pin_name"
        set leaf_net [$clock_iterm getNet]
        set leaf [macro_clock_driver $leaf_net]
        if {$leaf eq "NULL" || ![macro_clock_is_buffer [$leaf getInst]]} {
            error "macro_clock.tcl: $pin_label is not driven by a buffer of the tree"
        }
        if {[llength [$leaf_net getITerms]] != 2} {
            error "macro_clock.tcl: the leaf buffer of $pin_label drives other loads too"
        }
        set leaf_inst [$leaf getInst]
        set leaf_input [macro_clock_input $leaf_inst]
        set leaf_input_pin [get_pins [$leaf_inst getName]/[[$leaf_input getMTerm] getName]]
        # delay of the leaf buffer and its wire to the pin, which move along
        set leaf_delay [expr {[macro_clock_arrival [get_pins $pin_label] slow] \
            - [macro_clock_arrival $leaf_input_pin slow]}]

        # The nets up the tree, through buffers, from the leaf buffer's own
        # input net up, and the one whose arrival is estimated closest.
        set leaf_box [$leaf_inst getBBox]
        set leaf_location [list [$leaf_box xMin] [$leaf_box yMin]]
        set delay [expr {$leaf_delay + $::macro_clock_tap_delay}]
        set candidates [list [$leaf_input getNet]]
        set best 0
        set best_error [expr {abs([macro_clock_arrival $leaf_input_pin slow] + $delay - $target)}]
        set net [$leaf_input getNet]
        while {1} {
            set driver [macro_clock_driver $net]
            if {$driver eq "NULL" || ![macro_clock_is_buffer [$driver getInst]]} break
            set driver_inst [$driver getInst]
            set driver_input [macro_clock_input $driver_inst]
            set arrival [macro_clock_arrival [get_pins [$driver_inst getName]/[[$driver_input getMTerm] getName]] slow]
            set net [$driver_input getNet]
            # The clock port's own net is no candidate: a tap there would
            # load the port and slow the whole tree.
            set above [macro_clock_driver $net]
            if {$above eq "NULL" || ![macro_clock_is_buffer [$above getInst]]} break
            lappend candidates $net
            set error [expr {abs($arrival + $delay - $target)}]
            if {$error < $best_error} {
                set best [expr {[llength $candidates] - 1}]
                set best_error $error
            }
        }

        set locations [lmap net $candidates { macro_clock_driver_location $net $leaf_location }]
        dict set moves $pin_label [dict create leaf_input $leaf_input leaf_location $leaf_location \
            collars $collars target $target candidates $candidates locations $locations choice $best tried {}]
    }
}

# the tap buffers, each between its pin's chosen net and its leaf buffer
dict for {pin_label move} $moves {
    set leaf_input [dict get $move leaf_input]
    set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_$taps"]
    set tap_net [odb::dbNet_create $block "macro_clock_tap_net_$taps"]
    $tap_net setSigType CLOCK
    incr taps
    set original_net [$leaf_input getNet]
    $leaf_input disconnect
    $leaf_input connect $tap_net
    [$tap findITerm Y] connect $tap_net
    [$tap findITerm A] connect $original_net
    $tap setLocation {*}[dict get $move leaf_location]
    $tap setPlacementStatus PLACED
    dict set moves $pin_label tap $tap
}
global_connect

# The tap buffer's input goes onto the chosen net, and the buffer next to
# that net's driver, where detailed placement later finds it a site.
proc macro_clock_hang {move} {
    set tap [dict get $move tap]
    set tap_input [$tap findITerm A]
    set net [lindex [dict get $move candidates] [dict get $move choice]]
    if {[$tap_input getNet] ne $net} {
        $tap_input disconnect
        $tap_input connect $net
    }
    $tap setLocation {*}[lindex [dict get $move locations] [dict get $move choice]]
}

# The estimate leaves out the wire from the tap to the leaf buffer. Each
# round measures the lead and steps a pin that is more than 10 ps off one net
# up or down the tree; at the end every pin keeps the net that came closest.
for {set round 0} {$round < 3} {incr round} {
    dict for {pin_label move} $moves {
        macro_clock_hang $move
    }
    estimate_parasitics -placement
    dict for {pin_label move} $moves {
        set miss [expr {[dict get $move target] - [macro_clock_arrival [get_pins $pin_label] slow]}]
        set choice [dict get $move choice]
        dict set move tried $choice [expr {abs($miss)}]
        if {$miss < -10 && $choice + 1 < [llength [dict get $move candidates]]} {
            set next [expr {$choice + 1}]
        } elseif {$miss > 10 && $choice > 0} {
            set next [expr {$choice - 1}]
        } else {
            set next $choice
        }
        if {$round == 2 || [dict exists $move tried $next]} {
            set next [lindex [lsort -real -stride 2 -index 1 [dict get $move tried]] 0]
        }
        dict set move choice $next
        dict set moves $pin_label $move
    }
}
dict for {pin_label move} $moves {
    macro_clock_hang $move
}
estimate_parasitics -placement

# The lead is lengthened where the hold margin at the fast corner is short
# (design review, finding 14): while the worst hold slack over the macro
# inputs that a clock pin times stays under macro_hold_margin, before any
# hold repair, the pin moves one net further up the tree, as long as the
# worst setup slack over those inputs stays above macro_setup_keep.
set ::macro_hold_margin 15.0
set ::macro_setup_keep 150.0

# The inputs that a clock pin times: all of them for a single clock, and
# those named for the port (w or r) for a register file's two clocks.
proc macro_clock_inputs {pin_label} {
    regexp {^(.*)/([^/]+)$} $pin_label -> macro_name clock_name
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"] {
        set name [get_property $pin name]
        if {$name in $::macro_clock_pins} continue
        if {$clock_name eq "clk" || [string index $name 0] eq [string index $clock_name 0]} {
            lappend inputs $pin
        }
    }
    return $inputs
}

proc macro_worst_slack {pins kind} {
    set worst {}
    foreach pin $pins {
        set slack [get_property $pin slack_$kind]
        if {$slack eq "" || ![string is double -strict $slack]} continue
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq {}} {
        return 1e9
    }
    return $worst
}

dict for {pin_label move} $moves {
    dict set moves $pin_label inputs [macro_clock_inputs $pin_label]
    if {![llength [dict get $moves $pin_label inputs]]} {
        error "macro_clock.tcl: no timed input found for $pin_label"
    }
}
for {set round 0} {$round < 6} {incr round} {
    set lengthened 0
    dict for {pin_label move} $moves {
        set inputs [dict get $move inputs]
        set hold [macro_worst_slack $inputs min]
        set setup [macro_worst_slack $inputs max]
        set choice [dict get $move choice]
        if {$hold < $::macro_hold_margin && $setup > $::macro_setup_keep \
                && $choice + 1 < [llength [dict get $move candidates]]} {
            dict set moves $pin_label choice [expr {$choice + 1}]
            macro_clock_hang [dict get $moves $pin_label]
            incr lengthened
        }
    }
    if {!$lengthened} break
    estimate_parasitics -placement
    puts "Macro clock: round [expr {$round + 1}] lengthened the lead of $lengthened pins"
}

set least_lead {}
dict for {pin_label move} $moves {
    set collars [dict get $move collars]
    set net_name [[lindex [dict get $move candidates] [dict get $move choice]] getName]
    set leads {}
    foreach scene {slow fast} {
        lappend leads [expr {[macro_collar_arrival $collars $scene] \
            - [macro_clock_arrival [get_pins $pin_label] $scene]}]
    }
    if {$least_lead eq {} || [lindex $leads 1] < $least_lead} {
        set least_lead [lindex $leads 1]
    }
    set inputs [dict get $move inputs]
    puts [format "Macro clock: %s from %s, lead %.1f ps (slow), %.1f ps (fast), inputs: hold slack %.1f ps, setup slack %.1f ps" \
        $pin_label $net_name {*}$leads [macro_worst_slack $inputs min] [macro_worst_slack $inputs max]]
}
puts [format "Macro clock: %d pins, %d tap buffers, least lead at the fast corner %.1f ps" \
    [dict size $moves] $taps $least_lead]
