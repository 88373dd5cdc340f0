# Placement picture dump

read_db $::env(SCD_PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(SCD_PICTURE_DUMP) w]

proc write_box {out kind name box} {
    puts $out "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Write the outline
puts $out "dbu [$block getDbUnitsPerMicron]"
write_box $out die - [$block getDieArea]
write_box $out core - [$block getCoreArea]

# Write the hard placement blockages with the routing layers obstructed over them
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set layers {}
    foreach obstruction [$block getObstructions] {
        set cover [$obstruction getBBox]
        set overlap_x [expr {min([$box xMax], [$cover xMax]) - max([$box xMin], [$cover xMin])}]
        set overlap_y [expr {min([$box yMax], [$cover yMax]) - max([$box yMin], [$cover yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0 && double($overlap_x) * $overlap_y >= 0.9 * $area} {
            set layer [$cover getTechLayer]
            lappend layers [list [$layer getRoutingLevel] [$layer getName]]
        }
    }
    set names [lmap entry [lsort -integer -index 0 -unique $layers] {lindex $entry 1}]
    write_box $out keepout [expr {[llength $names] ? [join $names ,] : "-"}] $box
}

# Write the regions
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        write_box $out region [$region getName]:[$region getRegionType] $box
    }
}

# Write the macros and the placed standard cells, without taps and fillers
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    } elseif {[$inst getPlacementStatus] eq "NONE"} {
        continue
    } else {
        set kind cell
        incr cells
    }
    set id [$inst getId]
    set drawn($id) 1
    write_box $out $kind $id:[plain_name $inst] [$inst getBBox]
}

# Write each signal net that a cell drives as its driver and loads
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set id [[$iterm getInst] getId]
        if {![info exists drawn($id)]} continue
        if {[$iterm isOutputSignal]} {
            set driver $id
        } else {
            lappend loads $id
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    puts $out "net $driver $loads"
    incr nets
}

# Write the signal pins
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            write_box $out pin [plain_name $bterm] $box
            incr pins
        }
    }
}

close $out
puts "placement_dump: $cells cells, $nets nets and $pins pins written to $::env(SCD_PICTURE_DUMP)"
