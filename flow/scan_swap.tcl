# Scan flop swap

# The flow maps every register to DFFHQN or DFFLQN, and scan_replace fails on this kit, so each
# flop is rebuilt here as its SDFH or SDFL twin with the same drive, Vt, name and nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
        utl::error FLW 201 "[$inst getName] is a $master, which has no scan twin."
    }

    # Rebuild the flop as its scan twin
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        utl::error FLW 202 "No scan twin SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]."
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

utl::info FLW 203 "Swapped $swapped flops for their scan twins."
