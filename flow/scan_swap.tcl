# Scan swap: every plain flop becomes its scan twin, with SE on scan_en

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# The shift inputs stay open until the chains are stitched after global placement.
# The reset synchronizers' stages stay plain flops, out of every chain: in
# test mode the reset pins bypass them, and no chain may end on a first stage.
# The slot checkpoint bits of the four bank pairs stay plain as well, because
# the core_clk chains have no room for their 1,024 flops. Scan does not test
# them. The database may keep the brackets of a name escaped.
set reset_stage {reset_sync\.stage[12]\M}
set slot_checkpoint {u_bank_pair\.slot_checkpoint\\?\[\d+\\?\]}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    if {[regexp $reset_stage [$inst getName]] || [regexp $slot_checkpoint [$inst getName]]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan twin SDFHx${drive}_ASAP7_75t_$vt for $master_name"
    }

    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# every flop left must be a reset synchronizer stage or a slot checkpoint bit
set left {}
set stages 0
set checkpoint_bits 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    if {[regexp $reset_stage [$inst getName]]} {
        incr stages
    } elseif {[regexp $slot_checkpoint [$inst getName]]} {
        incr checkpoint_bits
    } else {
        lappend left "[$inst getName] ($master_name)"
    }
}
if {$stages != 4} {
    error "scan_swap.tcl: $stages reset synchronizer stages found, 4 expected"
}
if {$checkpoint_bits != 1024} {
    error "scan_swap.tcl: $checkpoint_bits slot checkpoint bits found, 1024 expected"
}
if {[llength $left]} {
    error "scan_swap.tcl: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}
puts "Scan swap: $swapped flops replaced by SDFH, $checkpoint_bits slot checkpoint bits left plain"
