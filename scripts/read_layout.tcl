# Read the kit's views and a layout from DEF, for the project's own checks

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

if {![file exists $::env(DEF)]} {
    error "no layout at $::env(DEF)"
}
read_def $::env(DEF)
set block [ord::get_db_block]

# cells without logic, left out of written netlists
set physical_masters {}
foreach library [[$block getDb] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
