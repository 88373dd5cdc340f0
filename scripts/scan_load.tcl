# Scan netlist loader

# Read a database as it is, or a netlist against the kit's LEF views
set design $::env(SCD_SCAN_DESIGN)
if {![file isfile $design]} {
    puts "scan_load: FAIL  $design is missing"
    exit 1
}
if {[string match *.odb $design]} {
    read_db $design
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    suppress_message ORD 2011
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_128x64.lef
    read_verilog $design
    link_design scd
}
if {[ord::get_db_block] eq "NULL"} {
    puts "scan_load: FAIL  $design holds no design"
    exit 1
}

# Write the netlist without the physical-only cells, as the final stage does
proc write_netlist {path} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {$signals == 0} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $path
}
